#!/usr/bin/env python3
# FR-FCFS mutant patches

import difflib
import os

HERE = os.path.dirname(os.path.abspath(__file__))
# The tree whose RTL the mutants patch, by default this repository
ROOT = os.environ.get("MUTANT_TREE", os.path.dirname(os.path.dirname(HERE)))

# Name, description, file, then pairs of text and replacement
MUTANTS = [
    ('01_force_misses_source_37', 'One rank field (source 37) keeps the ranking while the bit is set', 'rtl/rank_force.sv', [
        ("  assign rank_d = fr_fcfs_next ? '0 : rank_next;",
         "  assign rank_d = fr_fcfs_next ? rank_next & ((NUM_SOURCES*RANK_BITS)'({RANK_BITS{1'b1}}) << (RANK_BITS * 37)) : rank_next;"),
    ]),
    ('02_source_5_forced_to_1', 'The forced rank of source 5 is 1, not 0', 'rtl/rank_force.sv', [
        ("  assign rank_d = fr_fcfs_next ? '0 : rank_next;",
         "  assign rank_d = fr_fcfs_next ? (NUM_SOURCES*RANK_BITS)'(1) << (RANK_BITS * 5) : rank_next;"),
    ]),
    ('03_no_rank_changing_on_switch', 'rank_changing is not pulsed when the bit changes', 'rtl/rank_force.sv', [
        ('  assign changing_d = changing_next | (fr_fcfs_next != fr_fcfs_now);',
         '  assign changing_d = changing_next;'),
    ]),
    ('04_no_rank_changing_on_clear', 'rank_changing is pulsed when the bit is set but not when it clears', 'rtl/rank_force.sv', [
        ('  assign changing_d = changing_next | (fr_fcfs_next != fr_fcfs_now);',
         '  assign changing_d = changing_next | (fr_fcfs_next & ~fr_fcfs_now);'),
    ]),
    ('05_shadow_bit_kept_through_rst_q_n', 'rst_q_n does not reset the shadow bit', 'rtl/ahb_regs.sv', [
        ('  assign fr_fcfs_next = ~q_rst & (q_copy_load ? rank_regs.fr_fcfs : ~q_clear_due & rank_cfg.fr_fcfs);',
         '  assign fr_fcfs_next = q_copy_load ? rank_regs.fr_fcfs : rank_cfg.fr_fcfs;'),
        ('    else if (q_clear)\n      rank_cfg <= RANK_DEFAULT;',
         '    else if (q_clear)\n      rank_cfg <= {rank_cfg.fr_fcfs, RANK_DEFAULT[$bits(rank_config_t)-2:0]};'),
    ]),
    ('06_readback_bit_missing', 'RANK_CTRL reads bit 1 as 0', 'rtl/ahb_regs.sv', [
        ('        read_word[1]     = rank_regs.fr_fcfs;',
         "        read_word[1]     = 1'b0;"),
    ]),
    ('07_reload_drops_bit', 'The register reload after hresetn clears fr_fcfs', 'rtl/ahb_regs.sv', [
        ('      if (q_hold_valid)\n        rank_regs <= rank_cfg;',
         "      if (q_hold_valid)\n        rank_regs <= {1'b0, rank_cfg[$bits(rank_config_t)-2:0]};"),
    ]),
    ('08_bit_taken_at_common_apply', 'The rank vector takes the bit only at the common apply cycle', 'rtl/rank_vector.sv', [
        ('    .fr_fcfs_next  (fr_fcfs_next),\n    .fr_fcfs_now   (fr_fcfs_now),',
         '    .fr_fcfs_next  (forced),\n    .fr_fcfs_now   (forced),'),
        ('  logic                             changing_d;\n',
         "  logic                             changing_d;\n  logic                             forced;\n\n  always_ff @(posedge clk) begin\n    if (rst)\n      forced <= 1'b0;\n    else if (apply)\n      forced <= fr_fcfs_next;\n  end\n"),
    ]),
    ('09_rank_change_lets_ranking_through', 'While the bit is set, a clk_q cycle with a rank change (reset, apply, shuffle step) takes the ranking', 'rtl/rank_force.sv', [
        ("  assign rank_d = fr_fcfs_next ? '0 : rank_next;",
         "  assign rank_d = fr_fcfs_next & ~changing_next ? '0 : rank_next;"),
    ]),
    ('10_shuffle_stops_while_forced', 'The shuffle step counter stops while the bit is set', 'rtl/rank_vector.sv', [
        ("    else if (step_now) begin\n      interval_count <= 16'd0;",
         "    else if (fr_fcfs_now) begin\n    end\n    else if (step_now) begin\n      interval_count <= 16'd0;"),
    ]),
    ('11_apply_ignored_while_forced', 'A ranking applied while the bit is set is not taken over', 'rtl/rank_vector.sv', [
        ("    else if (apply) begin\n      top      <= RANK_BITS'(NUM_SOURCES - 1) - RANK_BITS'(latency_count);",
         "    else if (apply & ~fr_fcfs_now) begin\n      top      <= RANK_BITS'(NUM_SOURCES - 1) - RANK_BITS'(latency_count);"),
        ('      else if (apply && source % 2 == 1) begin',
         '      else if (apply && !fr_fcfs_now && source % 2 == 1) begin'),
        ('      else if (apply) begin\n        base[source]      <= staged_rank[source];',
         '      else if (apply && !fr_fcfs_now) begin\n        base[source]      <= staged_rank[source];'),
    ]),
    ('12_look_ahead_lost', 'The rank vector follows the shadow bit one clk_q cycle late, with no switch pulse', 'rtl/ahb_regs.sv', [
        ('  assign fr_fcfs_next = ~q_rst & (q_copy_load ? rank_regs.fr_fcfs : ~q_clear_due & rank_cfg.fr_fcfs);',
         '  assign fr_fcfs_next = ~q_rst & ~q_clear_due & rank_cfg.fr_fcfs;'),
    ]),
    ('13_hop_count_frozen_while_forced', 'A follower forwards START and COMMIT without the hop increment while the bit is set', 'rtl/ring_node.sv', [
        ('        next_data[3:0] = ring_in_data[3:0] + 4\'d1;',
         '        next_data[3:0] = ring_in_data[3:0] + {3\'d0, ~rank_cfg.fr_fcfs};'),
    ]),
    ('14_no_counts_while_forced', 'Column commands are not counted while the bit is set', 'rtl/rank_engine.sv', [
        ('    .issue_col_valid  (issue_col_valid),',
         '    .issue_col_valid  (issue_col_valid & ~fr_fcfs_now),'),
    ]),
    ('15_fresh_copy_late_after_rst_q_n', 'The first copy after rst_q_n reaches the rank vector one clk_q cycle late, with no switch pulse', 'rtl/ahb_regs.sv', [
        ('  assign fr_fcfs_next = ~q_rst & (q_copy_load ? rank_regs.fr_fcfs : ~q_clear_due & rank_cfg.fr_fcfs);',
         '  assign fr_fcfs_next = ~q_rst & (q_copy_load & rank_valid ? rank_regs.fr_fcfs : ~q_clear_due & rank_cfg.fr_fcfs);'),
    ]),
]


def main():
    # Remove the patches of an earlier run
    for name in os.listdir(HERE):
        if name.endswith(".patch"):
            os.remove(os.path.join(HERE, name))

    # Write one patch per mutant
    for name, description, path, edits in MUTANTS:
        original = open(os.path.join(ROOT, path)).read()
        changed = original
        for text, replacement in edits:
            if changed.count(text) != 1:
                raise SystemExit("%s: the text to replace is not found once in %s" % (name, path))
            changed = changed.replace(text, replacement)
        diff = difflib.unified_diff(original.splitlines(True), changed.splitlines(True), "a/" + path, "b/" + path)
        header = description + "\nGenerated by tests/fr_fcfs_mutants/make_patches.py from the RTL it patches.\n\n"
        with open(os.path.join(HERE, name + ".patch"), "w") as patch:
            patch.write(header + "".join(diff))
        print("wrote", name + ".patch")


if __name__ == "__main__":
    main()
