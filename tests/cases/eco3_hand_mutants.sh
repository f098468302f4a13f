#!/bin/bash
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SCRATCH=${1:-${HAND_MUTANTS_DIR:-}}
if [ -z "$SCRATCH" ]; then
  echo "usage: $0 SCRATCH_DIR, or HAND_MUTANTS_DIR=SCRATCH_DIR $0"
  exit 2
fi
SOURCE=${ECO3_SOURCE:-$ROOT/build/lse_eco3/source}
PYTHON=${PYTHON_EXE:-python3}
JOBS=${THREADS:-4}
TESTS=("+test=late_tlast" "+test=base_lanes" "+test=reset_counters" "+test=random +seed=1")

for file in "$SOURCE"/rtl/lse_coef_in.sv "$SOURCE"/rtl/lse_ahb_regs.sv "$SOURCE"/rtl/lse_stat_cdc.sv \
  "$SOURCE"/model/lse_model_pkg.sv \
  "$SOURCE"/tb/lse_tb_pkg.sv "$SOURCE"/tb/lse_tb.sv; do
  [ -s "$file" ] || { echo "hand mutants: FAIL $file missing, run make eco3-source"; exit 1; }
done
mkdir -p "$SCRATCH" || exit 1

# MUTANT COPIES
# Each text must occur exactly once in its file, so that a changed RTL stops the script
# rather than leaving a copy unmutated.
"$PYTHON" - "$SOURCE/rtl" "$SCRATCH" "${HAND_MUTANTS_ONLY:-}" <<'EOF' || exit 1
import pathlib, shutil, sys

source, scratch, only = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
RESET_BRANCH = """    if (rst) begin
      tlast_missing <= 1'b0;
    end else if (accept) begin"""
FLAG_NEXT = "tlast_missing <= last_beat & ~s_coef_tlast;"
FRAME_TERM = " & ~(tlast_missing & s_coef_tlast);"
BASE_ENABLE = ".enable      ((base_write & phase_lanes[0]) | rst),"
STALE_SET = "stale_request <= 1'b1;"
STALE_CLEAR = """    end else if (capture) begin
      stale_request <= 1'b0;
    end
"""
COPY_ENABLE = ".enable      ((capture & ~stale_request) | fabric_rst),"
mutants = {
    "flag_never_set": ("lse_coef_in.sv", FLAG_NEXT, "tlast_missing <= 1'b0;"),
    "flag_not_reset": ("lse_coef_in.sv", RESET_BRANCH, "    if (accept) begin"),
    "flag_cleared_by_tlast_only": ("lse_coef_in.sv", FLAG_NEXT,
                                   "tlast_missing <= (last_beat | tlast_missing) & ~s_coef_tlast;"),
    "flag_set_without_tlast": ("lse_coef_in.sv", FLAG_NEXT, "tlast_missing <= ~s_coef_tlast;"),
    "flag_updated_every_cycle": ("lse_coef_in.sv", "end else if (accept) begin\n      tlast_missing",
                                 "end else begin\n      tlast_missing"),
    "frame_term_dropped": ("lse_coef_in.sv", FRAME_TERM, ";"),
    "frame_term_on_first_beat": ("lse_coef_in.sv", FRAME_TERM, " & ~(first_beat & s_coef_tlast);"),
    "lane0_term_dropped": ("lse_ahb_regs.sv", BASE_ENABLE, ".enable      (base_write | rst),"),
    "lane0_term_from_lane1": ("lse_ahb_regs.sv", BASE_ENABLE,
                              ".enable      ((base_write & phase_lanes[1]) | rst),"),
    "resend_needs_lane0": ("lse_ahb_regs.sv", "assign config_write = base_write |",
                           "assign config_write = (base_write & phase_lanes[0]) |"),
    "stale_never_set": ("lse_stat_cdc.sv", STALE_SET, "stale_request <= 1'b0;"),
    "stale_never_cleared": ("lse_stat_cdc.sv", STALE_CLEAR, "    end\n"),
    "copy_enable_without_stale": ("lse_stat_cdc.sv", COPY_ENABLE, ".enable      (capture | fabric_rst),"),
    "copy_enable_without_reset": ("lse_stat_cdc.sv", COPY_ENABLE, ".enable      (capture & ~stale_request),"),
}
selected = only.split(",") if only else list(mutants)
unknown = [name for name in selected if name not in mutants]
if unknown:
    sys.exit("hand mutants: FAIL unknown mutant " + ", ".join(unknown))

shutil.rmtree(scratch / "original", ignore_errors=True)
shutil.copytree(source, scratch / "original" / "rtl")
for name in selected:
    file, text, replacement = mutants[name]
    shutil.rmtree(scratch / name, ignore_errors=True)
    shutil.copytree(source, scratch / name / "rtl")
    path = scratch / name / "rtl" / file
    content = path.read_text()
    if content.count(text) != 1:
        sys.exit(f"hand mutants: FAIL {name}: the text to change occurs {content.count(text)} times in {file}")
    path.write_text(content.replace(text, replacement))
    print(name, file, "|", text.strip().replace("\n", " "), "->", replacement.strip().replace("\n", " "))
(scratch / "selected.txt").write_text("\n".join(selected) + "\n")
EOF

# BUILD AND RUN
# Returns the number of tests that failed on the copy in $1.
run_copy() {
  local copy=$1 failed=0 test log
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style --top-module lse_tb \
    --timescale 1ns/1ps -Mdir "$copy/obj" "$copy"/rtl/models/fakeram_256x64.sv \
    "$copy"/rtl/models/fakeram7_64x256.sv "$copy"/rtl/*.sv "$SOURCE"/model/lse_model_pkg.sv \
    "$SOURCE"/tb/lse_tb_pkg.sv "$SOURCE"/tb/lse_tb.sv > "$copy/build.log" 2>&1
  if [ ! -x "$copy/obj/Vlse_tb" ]; then
    echo "hand mutants: FAIL $copy does not build, see $copy/build.log"
    return 100
  fi
  for test in "${TESTS[@]}"; do
    log="$copy/run.${test//[ +=]/_}.log"
    timeout 300 "$copy/obj/Vlse_tb" $test +period_ns=1.0 > "$log" 2>&1
    if [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      failed=$((failed + 1))
      echo "  $test fails: $(grep -m 1 '^ERROR' "$log" | cut -c1-140)"
    fi
  done
  return $failed
}

echo "original"
run_copy "$SCRATCH/original"
status=$?
[ $status -eq 100 ] && exit 1
if [ $status -ne 0 ]; then
  echo "hand mutants: FAIL the unchanged 1.3 RTL fails $status of ${#TESTS[@]} tests"
  exit 1
fi

survivors=()
total=0
while read -r name; do
  total=$((total + 1))
  echo "$name"
  run_copy "$SCRATCH/$name"
  status=$?
  [ $status -eq 100 ] && exit 1
  if [ $status -eq 0 ]; then
    survivors+=("$name")
    echo "  survives"
  fi
done < "$SCRATCH/selected.txt"

if [ ${#survivors[@]} -ne 0 ]; then
  echo "hand mutants: FAIL ${#survivors[@]} of $total survive: ${survivors[*]}"
  exit 1
fi
echo "hand mutants: PASS $total of $total fail at least one of ${#TESTS[@]} tests"
