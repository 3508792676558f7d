# Continuous integration and the project's unit tests

ci:
	scripts/ci_steps.sh

BCH_BUILD := $(BUILD)/bch_unit
bch-tb:
	mkdir -p $(BCH_BUILD)/obj
	verilator --binary --timing -Wall --timescale 1ns/1ps --top-module bch_tb \
	  -Mdir $(BCH_BUILD)/obj -j 4 rtl/fseq_scrambler.sv rtl/fseq_bch.sv tests/bch_tb.sv > $(BCH_BUILD).log 2>&1 \
	  || (tail -20 $(BCH_BUILD).log; exit 1)
	$(BCH_BUILD)/obj/Vbch_tb +vectors=tests/cases/ecc_vectors.hex

ecc-model:
	$(PYTHON) model/test_fseq_ecc.py

.PHONY: ci bch-tb ecc-model

# Die scheduler unit bench against its reference model, with the descriptor queue and the kit's SRAM model
SCHED_UNIT_BUILD := $(BUILD)/sched_unit
sched-tb:
	mkdir -p $(SCHED_UNIT_BUILD)/obj
	verilator --binary --timing -Wall -Wno-fatal --timescale 1ns/1ps --top-module sched_unit_tb \
	  -Mdir $(SCHED_UNIT_BUILD)/obj -j 4 rtl/fseq_pkg.sv rtl/fseq_die_sched.sv rtl/fseq_sram_64x64.sv \
	  rtl/fseq_desc_queue.sv $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v tests/sched_unit_tb.sv > $(SCHED_UNIT_BUILD).log 2>&1 \
	  || (tail -20 $(SCHED_UNIT_BUILD).log; exit 1)
	$(SCHED_UNIT_BUILD)/obj/Vsched_unit_tb

# Die scheduler in lockstep with its matrix-based reference copy, every output compared every cycle
LOCKSTEP_SEEDS := 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES := 200000
LOCKSTEP_SOURCES := rtl/fseq_pkg.sv rtl/fseq_clock_gate.sv tests/sg13g2_slgcp_1.sv tests/fseq_die_sched_matrix.sv \
  tests/sched_lockstep_tb.sv
SCHED_LOCKSTEP_BUILD := $(BUILD)/sched_lockstep
sched-lockstep:
	mkdir -p $(SCHED_LOCKSTEP_BUILD)/obj
	verilator --binary --timing -Wall -Wno-fatal --timescale 1ns/1ps --top-module sched_lockstep_tb \
	  -Mdir $(SCHED_LOCKSTEP_BUILD)/obj -j 4 rtl/fseq_die_sched.sv $(LOCKSTEP_SOURCES) > $(SCHED_LOCKSTEP_BUILD).log 2>&1 \
	  || (tail -20 $(SCHED_LOCKSTEP_BUILD).log; exit 1)
	@for seed in $(LOCKSTEP_SEEDS); do \
	  $(SCHED_LOCKSTEP_BUILD)/obj/Vsched_lockstep_tb +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) \
	    > $(SCHED_LOCKSTEP_BUILD)/seed$$seed.txt 2>&1; \
	  status=$$?; \
	  grep -v '^- ' $(SCHED_LOCKSTEP_BUILD)/seed$$seed.txt; \
	  if [ $$status -ne 0 ] || ! grep -q '^LOCKSTEP PASS' $(SCHED_LOCKSTEP_BUILD)/seed$$seed.txt; then exit 1; fi; \
	done

# The lockstep bench must fail on a copy that inserts an intake ahead of its own level
SCHED_BAD_BUILD := $(BUILD)/sched_lockstep_bad
test-sched-lockstep:
	mkdir -p $(SCHED_BAD_BUILD)/obj
	sed -f tests/cases/sched_insert_ahead.sed rtl/fseq_die_sched.sv > $(SCHED_BAD_BUILD)/fseq_die_sched.sv
	@if cmp -s rtl/fseq_die_sched.sv $(SCHED_BAD_BUILD)/fseq_die_sched.sv; then \
	  echo "tests/cases/sched_insert_ahead.sed changed nothing"; exit 1; fi
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module sched_lockstep_tb \
	  -Mdir $(SCHED_BAD_BUILD)/obj -j 4 $(SCHED_BAD_BUILD)/fseq_die_sched.sv $(LOCKSTEP_SOURCES) \
	  > $(SCHED_BAD_BUILD).log 2>&1 || (tail -20 $(SCHED_BAD_BUILD).log; exit 1)
	@if $(SCHED_BAD_BUILD)/obj/Vsched_lockstep_tb +seed=1 +cycles=$(LOCKSTEP_CYCLES) > $(SCHED_BAD_BUILD)/run.txt 2>&1; then \
	  cat $(SCHED_BAD_BUILD)/run.txt; echo "the lockstep bench passed a bad insertion"; exit 1; fi
	@grep -m 3 'mismatch at cycle' $(SCHED_BAD_BUILD)/run.txt

.PHONY: sched-tb sched-lockstep test-sched-lockstep

# Manufacturability rule check of each level's routed database
$(BUILD)/%/rules.pass: $(BUILD)/%/final.odb scripts/check_rules.py flow/common/padding.py
	$(OPENROAD) -python -exit scripts/check_rules.py $< $* $(BUILD)/$*/rules
	touch $@

rules: $(BUILD)/fseq_channel/rules.pass $(BUILD)/fseq_top/rules.pass

# The rule check's own test: a clean small level, its bad copies, unreadable inputs
test-rules:
	$(PYTHON) tests/test_rules.py

.PHONY: rules test-rules

# Sign-off's mutants at both levels on their own
mutants:
	signoff run signoff/fseq_channel.toml --only mutants -j 4 --out $(BUILD)/signoff/mutants_fseq_channel
	signoff run signoff/fseq_top.toml --only mutants -j 4 --out $(BUILD)/signoff/mutants_fseq_top

# Scan shift through every chain of each level's stitched netlist
scan-shift: scan-shift-fseq_channel scan-shift-fseq_top

scan-shift-fseq_channel: $(BUILD)/fseq_channel/global_place.odb
	$(PYTHON) scripts/scan_shift.py fseq_channel --out $(BUILD)/scan_shift/fseq_channel

scan-shift-fseq_top: $(BUILD)/fseq_top/global_place.odb $(BUILD)/fseq_channel/global_place.odb
	$(PYTHON) scripts/scan_shift.py fseq_top --out $(BUILD)/scan_shift/fseq_top

# The shift must fail once a flop's scan enable is tied low
test-scan-shift: $(BUILD)/fseq_channel/global_place.odb
	@mkdir -p $(BUILD)/scan_shift
	@if $(PYTHON) scripts/scan_shift.py fseq_channel --netlist $< --patch tests/cases/scan_break.tcl \
	  --out $(BUILD)/scan_shift/break > $(BUILD)/scan_shift/break.txt; then \
	  cat $(BUILD)/scan_shift/break.txt; echo "scan_shift.py passed a broken chain"; exit 1; fi
	@grep '^FAIL  fseq_channel chain' $(BUILD)/scan_shift/break.txt

# Four-state run of the top RTL: no control output unknown after reset
xsim:
	$(PYTHON) scripts/xsim.py --out $(BUILD)/xsim/fseq_top

# It must fail on each lost reset in tests/cases with a verdict of its own, not a tool failure
XSIM_BAD := lost_reset suspend_reset
test-xsim:
	@mkdir -p $(BUILD)/xsim
	@for case in $(XSIM_BAD); do \
	  if $(PYTHON) scripts/xsim.py --patch tests/cases/xsim_$$case.patch --out $(BUILD)/xsim/$$case \
	    > $(BUILD)/xsim/$$case.txt; then \
	    cat $(BUILD)/xsim/$$case.txt; echo "xsim.py passed tests/cases/xsim_$$case.patch"; exit 1; fi; \
	  if ! grep '^XSIM FAIL: [0-9]' $(BUILD)/xsim/$$case.txt; then \
	    cat $(BUILD)/xsim/$$case.txt; echo "xsim.py gave no verdict on tests/cases/xsim_$$case.patch"; exit 1; fi; \
	done

.PHONY: mutants scan-shift scan-shift-fseq_channel scan-shift-fseq_top test-scan-shift xsim test-xsim
