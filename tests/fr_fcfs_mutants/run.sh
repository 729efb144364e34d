#!/usr/bin/env bash
# FR-FCFS mutants
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
here="$root/tests/fr_fcfs_mutants"

# Output folders, threads per sign-off run and mutants side by side
out=${MUTANT_OUT:-$root/build/fr_fcfs_mutants}
threads=${MUTANT_THREADS:-4}
jobs=${MUTANT_JOBS:-1}

# Patches named on the command line, else all of them
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=("$here"/*.patch)
fi

# Work on copies outside the repository
work=$(mktemp -d /tmp/fr_fcfs_mutants.XXXXXX)
trap 'rm -rf "$work"' EXIT
mkdir -p "$out"

# Copy the committed tree and plant one mutant
# The copy is taken from HEAD, not from the working tree, so that edits in
# progress do not reach a mutant's run.
prepare() {
  local name=$1 patch=$2
  mkdir -p "$work/$name"
  git -C "$root" archive HEAD | tar -xf - -C "$work/$name"
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$work/$name" < "$patch"
  fi
}

# Run the bench on one copy and write its verdict line
judge() {
  local name=$1 patch=$2 verdict
  if ! prepare "$name" "$patch" > "$work/$name.prepare" 2>&1; then
    echo "$name: ERROR, the patch does not apply" > "$work/$name.verdict"
    return
  fi
  (cd "$work/$name" && signoff run signoff/twinspot_sched.toml --only bench --out "$out/$name" -j "$threads") \
    > "$out/$name.log" 2>&1 || true
  verdict=$(python3 - "$out/$name/report.json" <<'EOF'
import json, sys
try:
    bench = json.load(open(sys.argv[1]))["checks"]["bench"]
except (OSError, KeyError, ValueError) as error:
    print("ERROR, no bench verdict (%s)" % error)
    sys.exit()
failed = [item["name"][4:] for item in bench["items"]
          if item["name"].startswith("run/") and item["status"] != "pass"]
others = [item["name"] for item in bench["items"]
          if not item["name"].startswith("run/") and item["status"] != "pass"]
if failed:
    print("caught by %s" % ", ".join(failed))
elif bench["status"] == "pass":
    print("passes every run")
else:
    print("ERROR, bench %s without a failing run (%s)" % (bench["status"], ", ".join(others)))
EOF
)
  echo "$name: $verdict" > "$work/$name.verdict"
}

# Unchanged copy first: every run must pass
echo "fr-fcfs mutants: unchanged copy, out $out/unchanged"
judge unchanged ""
cat "$work/unchanged.verdict"
if ! grep -q ": passes every run$" "$work/unchanged.verdict"; then
  echo "FR-FCFS MUTANTS FAIL: the unchanged copy does not pass the bench"
  exit 1
fi

# Mutants
names=()
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  names+=("$name")
  echo "fr-fcfs mutants: $name started"
  judge "$name" "$patch" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
done
wait

# Report one line per mutant
caught=0
for name in "${names[@]}"; do
  line=$(cat "$work/$name.verdict")
  case "$line" in
    *": caught by "*) caught=$((caught + 1)); echo "CAUGHT   $line" ;;
    *": passes every run") echo "SURVIVED $line" ;;
    *) echo "ERROR    $line" ;;
  esac
done
if [ "$caught" -ne "${#names[@]}" ]; then
  echo "FR-FCFS MUTANTS FAIL: $caught of ${#names[@]} mutants caught"
  exit 1
fi
echo "FR-FCFS MUTANTS PASS: $caught of ${#names[@]} mutants caught"
