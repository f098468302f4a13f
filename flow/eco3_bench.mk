# RELEASE 1.1'S BENCH ON THE 1.3 RTL
# Release 1.1's model and bench, unchanged, against the 1.3 RTL. Only their checks of the two
# behaviours that 1.3 changes may fail: a BASE_SIZE read after a write without byte lane 0, where
# 1.1 expects 17 or 48, and FRAME_ERRORS below 1.1's count after a TLAST one beat late. The target
# passes when lock and design pass, the base_size and ahb runs fail, and every failing run stops
# at one of those two checks.
BENCH11_RUN := $(SIGNOFF_OUT)/eco3-bench-release11
BENCH11_MUST_FAIL := run/test=base_size+drop_all_empty run/test=ahb+ctrl_lanes+ctrl_error

define bench11_expected
$(PYTHON_EXE) -c 'import json, re, sys; \
report = json.load(open(sys.argv[1])); \
checks = report["checks"]; \
base = re.compile(r"AHB read of 0x004 returned [0-9a-f]{8}, expected 000000(11|30)\b"); \
frame = re.compile(r"counter at 0x014 reads ([0-9]+)\D.*(expected|now) ([0-9]+)\b"); \
lower = lambda match: match is not None and int(match.group(1)) < int(match.group(3)); \
changed = lambda text: base.search(text) is not None or lower(frame.search(text)); \
failed = [item for item in checks["bench"]["items"] if item["status"] != "pass"]; \
[print("bench11:", item["name"], item["text"][:110]) for item in failed]; \
other = [name + " did not pass" for name in ("lock", "design") if checks[name]["status"] != "pass"]; \
other += [item["name"] for item in failed if not changed(item["text"])]; \
other += [name + " passed" for name in sys.argv[2:] if name not in [item["name"] for item in failed]]; \
sys.exit("bench11: FAIL " + ", ".join(other)) if other else \
print("bench11: PASS", len(failed), "runs fail, each at a BASE_SIZE read after a write without lane 0 or at FRAME_ERRORS")' \
	$(1) $(BENCH11_MUST_FAIL)
endef

.PHONY: eco3-bench-release11

eco3-bench-release11: eco3-source
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/lse_eco3.toml -D design=design_eco3_bench11.json --only lock,design,bench \
		--out $(BENCH11_RUN) -j $(THREADS) > $(BENCH11_RUN).log 2>&1 || true
	tail -n 1 $(BENCH11_RUN).log
	$(call bench11_expected,$(BENCH11_RUN)/report.json)

# HAND MUTANTS
# Mutants drawn by hand in the new logic, each run with the new tests and
# random; every one must fail a run.
.PHONY: eco3-hand-mutants

eco3-hand-mutants: eco3-source
	THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) ECO3_SOURCE=$(ECO3_SOURCE) \
		tests/cases/eco3_hand_mutants.sh $(ECO3_BUILD)/hand_mutants 2>&1 | tee $(ECO3_BUILD)/hand_mutants.log
