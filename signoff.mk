# Full sign-off: both levels rebuilt to GDS, the sign-off command at each level, the project's own scripts

SIGNOFF_OUT := $(BUILD)/scripts/signoff
SIGNOFF_JOBS := 4
SIGNOFF_STEPS := checkout clean build-fseq_channel build-fseq_top signoff-fseq_channel signoff-fseq_top \
  flat-timing ir-drop outline rules-fseq_channel rules-fseq_top feed-points
SIGNOFF_CORNERS := slow=slow_1p08V_125C fast=fast_1p32V_m40C
channel_signoff := $(BUILD)/signoff/fseq_channel
top_signoff := $(BUILD)/signoff/fseq_top

# Each step writes its output to STEP.log and its exit code and seconds to STEP.status, so that a
# failing step stops nothing and the summary sees every result. A step that needs an earlier one
# is not run when that one failed, because make would otherwise rebuild the missing level.
step_start = start=$$(date +%s);
step_end = > $(basename $@).log 2>&1; echo $$? $$(($$(date +%s) - start)) > $@
after = for step in $(1); do \
  test "$$(cut -d' ' -f1 $(SIGNOFF_OUT)/$$step.status)" = 0 || { echo "not run, since $$step failed" > $(basename $@).log; echo skipped 0 > $@; exit 0; }; \
  done;

signoff:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory $(SIGNOFF_STEPS:%=$(SIGNOFF_OUT)/%.status)
	@$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_OUT) $(BUILD)/signoff $(SIGNOFF_STEPS)

# The commit under test, which must have no local changes for a sign-off
$(SIGNOFF_OUT)/checkout.status:
	@echo "signoff: checkout"
	@$(step_start) { git rev-parse HEAD && git status --porcelain && test -z "$$(git status --porcelain)"; } $(step_end)

# Clean build of both levels: the partition to its views, with the top's stages up to global route
# beside it on the partition's early views; then the top's route and later stages on the final views
$(SIGNOFF_OUT)/clean.status: $(SIGNOFF_OUT)/checkout.status
	@echo "signoff: clean"
	@$(step_start) $(MAKE) --no-print-directory clean-fseq_channel clean-fseq_top $(step_end)

$(SIGNOFF_OUT)/build-fseq_channel.status: $(SIGNOFF_OUT)/clean.status
	@echo "signoff: build fseq_channel"
	@$(call after,clean) $(step_start) $(MAKE) --no-print-directory -j3 final-fseq_channel views-fseq_channel \
	  global_route-fseq_top $(step_end)

$(SIGNOFF_OUT)/build-fseq_top.status: $(SIGNOFF_OUT)/build-fseq_channel.status
	@echo "signoff: build fseq_top"
	@$(call after,build-fseq_channel) $(step_start) $(MAKE) --no-print-directory route-fseq_top final-fseq_top views-fseq_top $(step_end)

# Sign-off of each level in every mode and corner, the partition first: the top's levels check
# reads the partition's run from its default folder
$(SIGNOFF_OUT)/signoff-fseq_channel.status: $(SIGNOFF_OUT)/build-fseq_top.status
	@echo "signoff: sign-off of fseq_channel"
	@$(call after,build-fseq_channel) $(step_start) signoff run signoff/fseq_channel.toml -j $(SIGNOFF_JOBS) \
	  --out $(channel_signoff) $(step_end)

$(SIGNOFF_OUT)/signoff-fseq_top.status: $(SIGNOFF_OUT)/signoff-fseq_channel.status
	@echo "signoff: sign-off of fseq_top"
	@$(call after,build-fseq_top) $(step_start) signoff run signoff/fseq_top.toml -j $(SIGNOFF_JOBS) \
	  --out $(top_signoff) $(step_end)

# Project scripts on what sign-off wrote: its netlists and parasitics for flat timing, its IR drop
$(SIGNOFF_OUT)/flat-timing.status: $(SIGNOFF_OUT)/signoff-fseq_top.status
	@echo "signoff: flat timing"
	@$(step_start) $(PYTHON) scripts/flat_timing.py --out $(SIGNOFF_OUT)/flat_timing \
	  --top-netlist $(top_signoff)/layout/final.v --partition-netlist $(channel_signoff)/layout/final.v \
	  $(foreach corner,$(SIGNOFF_CORNERS),--top-spef $(subst =,=$(top_signoff)/parasitics/,$(corner)).spef \
	  --partition-spef $(subst =,=$(channel_signoff)/parasitics/,$(corner)).spef) $(step_end)

$(SIGNOFF_OUT)/ir-drop.status: $(SIGNOFF_OUT)/flat-timing.status
	@echo "signoff: IR drop of both levels"
	@$(step_start) $(PYTHON) scripts/ir_drop_sum.py --partition $(channel_signoff)/report.json \
	  --top $(top_signoff)/report.json --json $(SIGNOFF_OUT)/ir_drop.json $(step_end)

$(SIGNOFF_OUT)/outline.status: $(SIGNOFF_OUT)/ir-drop.status
	@echo "signoff: outline, utilization and channels"
	@$(step_start) $(OPENROAD) -python -exit scripts/check_outline.py --partition $(BUILD)/fseq_channel/final.odb \
	  --partition-start $(BUILD)/fseq_channel/floorplan.odb --top $(BUILD)/fseq_top/final.odb \
	  --json $(SIGNOFF_OUT)/outline.json $(step_end)

$(SIGNOFF_OUT)/rules-fseq_channel.status: $(SIGNOFF_OUT)/outline.status
	@echo "signoff: rule check of fseq_channel"
	@$(step_start) $(OPENROAD) -python -exit scripts/check_rules.py $(BUILD)/fseq_channel/final.odb fseq_channel \
	  $(SIGNOFF_OUT)/rules_fseq_channel $(step_end)

$(SIGNOFF_OUT)/rules-fseq_top.status: $(SIGNOFF_OUT)/rules-fseq_channel.status
	@echo "signoff: rule check of fseq_top"
	@$(step_start) $(OPENROAD) -python -exit scripts/check_rules.py $(BUILD)/fseq_top/final.odb fseq_top \
	  $(SIGNOFF_OUT)/rules_fseq_top $(step_end)

# The partition's IR-drop feed points must be where the top's grid lands on it today
$(SIGNOFF_OUT)/feed-points.status: $(SIGNOFF_OUT)/rules-fseq_top.status
	@echo "signoff: partition feed points against the top's grid"
	@$(call after,build-fseq_top) $(step_start) $(OPENROAD) -python -exit scripts/partition_feed_points.py \
	  $(BUILD)/fseq_top/final.odb $(SIGNOFF_OUT)/feed_points.toml --check signoff/fseq_channel.power.toml $(step_end)

# Regenerates the committed feed points after a change of the top's floorplan or grid
feed-points: $(BUILD)/fseq_top/pdn.odb
	$(OPENROAD) -python -exit scripts/partition_feed_points.py $< signoff/fseq_channel.power.toml

# Each script must fail on its bad inputs, and pass on the good ones where the case has them
SCRIPT_TESTS := $(BUILD)/scripts/tests
test-scripts:
	@mkdir -p $(SCRIPT_TESTS)
	@$(PYTHON) scripts/ir_drop_sum.py --partition tests/cases/ir_drop/partition_report.json \
	  --top tests/cases/ir_drop/top_ir_drop.txt > $(SCRIPT_TESTS)/ir_good.txt || (cat $(SCRIPT_TESTS)/ir_good.txt; exit 1)
	@$(PYTHON) scripts/ir_drop_sum.py --partition tests/cases/ir_drop/partition_report_percent.json \
	  --top tests/cases/ir_drop/top_ir_drop.txt > $(SCRIPT_TESTS)/ir_percent.txt || (cat $(SCRIPT_TESTS)/ir_percent.txt; exit 1)
	@grep -q 'partition 11.20 mV' $(SCRIPT_TESTS)/ir_percent.txt
	@! $(PYTHON) scripts/ir_drop_sum.py --partition tests/cases/ir_drop/partition_ir_drop.txt \
	  --top tests/cases/ir_drop/top_over_limit.txt > $(SCRIPT_TESTS)/ir_over_limit.txt
	@$(PYTHON) flow/common/expect_failures.py $(SCRIPT_TESTS)/ir_over_limit.txt tests/cases/ir_drop/expected_over_limit.txt
	@! $(PYTHON) scripts/ir_drop_sum.py --partition tests/cases/ir_drop/partition_ir_drop.txt \
	  --top tests/cases/ir_drop/top_without_ir.json > $(SCRIPT_TESTS)/ir_without_ir.txt
	@$(PYTHON) flow/common/expect_failures.py $(SCRIPT_TESTS)/ir_without_ir.txt tests/cases/ir_drop/expected_without_ir.txt
	@$(PYTHON) scripts/flat_timing.py --judge func=tests/cases/flat_timing/func_good.log \
	  > $(SCRIPT_TESTS)/flat_good.txt || (cat $(SCRIPT_TESTS)/flat_good.txt; exit 1)
	@! $(PYTHON) scripts/flat_timing.py --judge func=tests/cases/flat_timing/func_misses.log \
	  shift=tests/cases/flat_timing/shift_cut_short.log > $(SCRIPT_TESTS)/flat_bad.txt
	@$(PYTHON) flow/common/expect_failures.py $(SCRIPT_TESTS)/flat_bad.txt tests/cases/flat_timing/expected.txt
	@! $(PYTHON) scripts/flat_timing.py --top-netlist tests/cases/flat_timing/missing.v \
	  --out $(SCRIPT_TESTS)/flat_missing > $(SCRIPT_TESTS)/flat_missing.txt
	@grep -q '^FAIL inputs:' $(SCRIPT_TESTS)/flat_missing.txt
	@! $(OPENROAD) -python -exit scripts/check_outline.py --partition tests/cases/outline_bad/partition.def \
	  --partition-start tests/cases/outline_bad/partition.def --top tests/cases/outline_bad/top.def \
	  --lef tests/cases/outline_bad/fseq_channel.lef > $(SCRIPT_TESTS)/outline_bad.txt 2>&1
	@$(PYTHON) flow/common/expect_failures.py $(SCRIPT_TESTS)/outline_bad.txt tests/cases/outline_bad/expected.txt
	@cd tests/cases/feed_points && $(OPENROAD) -python -exit $(CURDIR)/scripts/partition_feed_points.py top.def \
	  $(CURDIR)/$(SCRIPT_TESTS)/feed_good.toml --lef partition.lef --check good.toml > $(CURDIR)/$(SCRIPT_TESTS)/feed_good.txt 2>&1 \
	  || (cat $(CURDIR)/$(SCRIPT_TESTS)/feed_good.txt; exit 1)
	@! (cd tests/cases/feed_points && $(OPENROAD) -python -exit $(CURDIR)/scripts/partition_feed_points.py top.def \
	  $(CURDIR)/$(SCRIPT_TESTS)/feed_stale.toml --lef partition.lef --check stale.toml) > $(SCRIPT_TESTS)/feed_stale.txt 2>&1
	@grep -q '^FAIL stale.toml differs' $(SCRIPT_TESTS)/feed_stale.txt
	@! (cd tests/cases/feed_points && $(OPENROAD) -python -exit $(CURDIR)/scripts/partition_feed_points.py top_unfed.def \
	  $(CURDIR)/$(SCRIPT_TESTS)/feed_unfed.toml --lef partition.lef) > $(SCRIPT_TESTS)/feed_unfed.txt 2>&1
	@grep -q 'no TopMetal2 to TopMetal1 via of VSS lands on u_channel_2' $(SCRIPT_TESTS)/feed_unfed.txt
	@$(PYTHON) scripts/check_abstract_match.py tests/cases/abstract_mismatch/early.lef \
	  tests/cases/abstract_mismatch/early.lef > $(SCRIPT_TESTS)/abstract_same.txt || (cat $(SCRIPT_TESTS)/abstract_same.txt; exit 1)
	@! $(PYTHON) scripts/check_abstract_match.py tests/cases/abstract_mismatch/early.lef \
	  tests/cases/abstract_mismatch/final_bad.lef > $(SCRIPT_TESTS)/abstract_bad.txt
	@grep -v '^#' tests/cases/abstract_mismatch/expected.txt | while read -r item; do \
	  grep -qF "DIFF $$item" $(SCRIPT_TESTS)/abstract_bad.txt || { echo "MISSED: $$item"; exit 1; }; done
	@! $(PYTHON) scripts/check_abstract_match.py tests/cases/abstract_mismatch/early.lef \
	  tests/cases/abstract_mismatch/missing.lef > $(SCRIPT_TESTS)/abstract_missing.txt
	@grep -q '^ERROR' $(SCRIPT_TESTS)/abstract_missing.txt

.PHONY: signoff test-scripts feed-points
