// DDR5 command encoder

module command_encoder
  import twinspot_pkg::*;
(
  input  logic                   clk_mc,
  input  logic                   mc_rst,

  input  logic                   issue_valid,
  input  command_t               issue_cmd,
  input  logic [4:0]             issue_bank,
  input  logic [ROW_BITS-1:0]    issue_row,
  input  logic [COL_BITS-1:0]    issue_col,
  input  logic [TAG_BITS-1:0]    issue_tag,
  input  logic [SOURCE_BITS-1:0] issue_source,
  input  logic                   issue_hit,

  input  logic                   dfi_init_complete,
  output logic                   init_complete,
  output logic [13:0]            dfi_address_p0,
  output logic [13:0]            dfi_address_p1,
  output logic [13:0]            dfi_address_p2,
  output logic [13:0]            dfi_address_p3,
  output logic                   dfi_cs_n_p0,
  output logic                   dfi_cs_n_p1,
  output logic                   dfi_cs_n_p2,
  output logic                   dfi_cs_n_p3,

  output logic                   iss_valid,
  output logic                   iss_write,
  output logic [TAG_BITS-1:0]    iss_tag,
  output logic [SOURCE_BITS-1:0] iss_source,

  output logic                   issue_col_valid,
  output logic [4:0]             issue_col_bank,
  output logic [SOURCE_BITS-1:0] issue_col_source,
  output logic                   issue_col_hit
);

  logic [1:0]  bank_address;
  logic [2:0]  bank_group;
  logic        column;
  logic [13:0] address_p0;
  logic [13:0] address_p1;

  assign bank_address = issue_bank[1:0];
  assign bank_group   = issue_bank[4:2];
  assign column       = issue_valid & ((issue_cmd == CMD_RD) | (issue_cmd == CMD_WR));

  // Encode the CA bits of the first and second command cycle
  // RD and WR set CA10 (AP) high in the second cycle, which is a column
  // access without auto precharge, and WR sets CA11 for a full write.
  always_comb begin
    address_p0 = '0;
    address_p1 = '0;
    if (issue_valid) begin
      case (issue_cmd)
        CMD_ACT: begin
          address_p0[5:2]  = issue_row[3:0];
          address_p0[7:6]  = bank_address;
          address_p0[10:8] = bank_group;
          address_p1[12:0] = issue_row[16:4];
          address_p1[13]   = issue_row[17];
        end
        CMD_RD: begin
          address_p0[4:0]  = 5'b11101;
          address_p0[7:6]  = bank_address;
          address_p0[10:8] = bank_group;
          address_p1[7:2]  = issue_col;
          address_p1[10]   = 1'b1;
        end
        CMD_WR: begin
          address_p0[4:0]  = 5'b01101;
          address_p0[7:6]  = bank_address;
          address_p0[10:8] = bank_group;
          address_p1[7:2]  = issue_col;
          address_p1[10]   = 1'b1;
          address_p1[11]   = 1'b1;
        end
        CMD_PRE: begin
          address_p0[4:0]  = 5'b11011;
          address_p0[7:6]  = bank_address;
          address_p0[10:8] = bank_group;
        end
        CMD_PRESB: begin
          address_p0[4:0]  = 5'b01011;
          address_p0[7:6]  = bank_address;
          address_p0[10]   = 1'b1;
        end
        CMD_PREAB: begin
          address_p0[4:0]  = 5'b01011;
        end
        CMD_REFSB: begin
          address_p0[4:0]  = 5'b10011;
          address_p0[7:6]  = bank_address;
          address_p0[10]   = 1'b1;
        end
        default: begin
          address_p0 = '0;
        end
      endcase
    end
  end

  // Drive the DFI and issued-tag registers
  always_ff @(posedge clk_mc) begin
    if (mc_rst) begin
      init_complete    <= 1'b0;
      dfi_cs_n_p0      <= 1'b1;
      dfi_address_p0   <= '0;
      dfi_address_p1   <= '0;
      iss_valid        <= 1'b0;
      iss_write        <= 1'b0;
      iss_tag          <= '0;
      iss_source       <= '0;
      issue_col_bank   <= '0;
      issue_col_hit    <= 1'b0;
    end else begin
      init_complete    <= dfi_init_complete;
      dfi_cs_n_p0      <= ~issue_valid;
      dfi_address_p0   <= address_p0;
      dfi_address_p1   <= address_p1;
      iss_valid        <= column;
      iss_write        <= issue_cmd == CMD_WR;
      iss_tag          <= issue_tag;
      iss_source       <= issue_source;
      issue_col_bank   <= issue_bank;
      issue_col_hit    <= issue_hit;
    end
  end

  // Tie the unused phases high and idle
  // A command always starts in p0, and CS_n is high in its second cycle.
  assign dfi_cs_n_p1    = 1'b1;
  assign dfi_cs_n_p2    = 1'b1;
  assign dfi_cs_n_p3    = 1'b1;
  assign dfi_address_p2 = '0;
  assign dfi_address_p3 = '0;

  // Report column commands to the front end and the rank engine
  assign issue_col_valid  = iss_valid;
  assign issue_col_source = iss_source;

endmodule
