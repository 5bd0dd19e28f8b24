# PROJECT CHECKS
# Included by the Makefile after its own variables. The netlist checks take the final netlist where
# it exists, else the placed one.
include tools/sim.mk

CHECK_DIR := $(BUILD)/checks
CHECK_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/place.v)
CHECK_TIMEOUT := 900
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.rpt
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
THRESHOLD_CELLS := $(CHECK_DIR)/cells/threshold_cells.v
NETLIST_OPTIONS = $(call netlist_options,$(CELL_MODELS))
ALL_PASSED := '^[0-9]+ passed, 0 failed$$'
MEMORY_FILES ?= tb/sim_files.f
MEMORY_OPTIONS ?= $(call random_start_options,lpm_epoch)

.PHONY: xcheck xcheck-netlist xcheck-damaged scan-shift scan-shift-damaged check-netlist-present memory-checks \
	handoff-pins-damaged handoff-band-damaged merge-test merge-test-mutant bench-engines3

$(THRESHOLD_CELLS): tests/netlist/threshold_cells.py $(CELL_MODELS)
	python3 tests/netlist/threshold_cells.py $@ $(CELL_MODELS)

check-netlist-present:
	@test -f $(CHECK_NETLIST) || { echo "no netlist $(CHECK_NETLIST)"; exit 1; }
	@echo "netlist $(CHECK_NETLIST)"

# FOUR-STATE RESET CHECK
# Each run starts with the epoch and sent flag deposited at 0 and at 1 (+epoch), on the RTL and on
# the final netlist, whose registers netlist_flops.py lists for the deposit.
xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	@failed=0; for epoch in 0 1; do \
		timeout $(CHECK_TIMEOUT) $(call sim_command,tests/xcheck/rtl.f,tb_xcheck) +epoch=$$epoch \
			> $(CHECK_DIR)/xcheck/rtl_epoch$$epoch.log 2>&1; \
		grep -h 'ERROR\|passed' $(CHECK_DIR)/xcheck/rtl_epoch$$epoch.log; \
		grep -Eq $(ALL_PASSED) $(CHECK_DIR)/xcheck/rtl_epoch$$epoch.log || failed=1; \
	done; exit $$failed

xcheck-netlist: check-netlist-present $(THRESHOLD_CELLS)
	@mkdir -p $(CHECK_DIR)/xcheck
	python3 tests/xcheck/netlist_flops.py $(CHECK_NETLIST) $(CHECK_DIR)/xcheck/netlist_flops.svh
	@failed=0; for epoch in 0 1; do \
		timeout $(CHECK_TIMEOUT) $(call sim_command,tests/xcheck/netlist.f,tb_xcheck) +epoch=$$epoch \
			$(NETLIST_OPTIONS) $(CHECK_NETLIST) > $(CHECK_DIR)/xcheck/netlist_epoch$$epoch.log 2>&1; \
		grep -h 'ERROR\|passed' $(CHECK_DIR)/xcheck/netlist_epoch$$epoch.log; \
		grep -Eq $(ALL_PASSED) $(CHECK_DIR)/xcheck/netlist_epoch$$epoch.log || failed=1; \
	done; exit $$failed

# The RTL check on a copy whose result output register has lost its reset, which has to fail.
XCHECK_DAMAGED := $(CHECK_DIR)/xcheck_damaged

xcheck-damaged:
	rm -rf $(XCHECK_DAMAGED)
	mkdir -p $(XCHECK_DAMAGED)
	cp -r rtl $(XCHECK_DAMAGED)/rtl
	sed -i "/^      out_valid <= 1'b0;$$/d" $(XCHECK_DAMAGED)/rtl/lpm_result_merge.sv
	! cmp -s rtl/lpm_result_merge.sv $(XCHECK_DAMAGED)/rtl/lpm_result_merge.sv
	sed 's#^rtl/#$(XCHECK_DAMAGED)/rtl/#' tests/xcheck/rtl.f > $(XCHECK_DAMAGED)/rtl.f
	! timeout $(CHECK_TIMEOUT) $(call sim_command,$(XCHECK_DAMAGED)/rtl.f,tb_xcheck) \
		> $(XCHECK_DAMAGED)/rtl.log 2>&1
	grep 'ERROR.*res_valid unknown' $(XCHECK_DAMAGED)/rtl.log
	@echo "the check failed on the damaged copy, as it must"

# MEMORY READS AND CLOCK SHARES
# The bench with the bound memory checks of tb/lpm_memory_checks.sv, which the sign-off bench leaves
# out because they name internal signals. Every use of read data must follow a read at the edge
# before, and the workload reports the share of cycles in which each memory clock runs.
memory-checks: $(BENCH)
	@mkdir -p $(CHECK_DIR)/memory
	@failed=0; for test in smoke workload; do \
		timeout $(CHECK_TIMEOUT) $(call sim_command,$(MEMORY_FILES),tb_housefly_lpm) $(MEMORY_OPTIONS) +test=$$test \
			> $(CHECK_DIR)/memory/$$test.log 2>&1 || failed=1; \
		grep -q '^BENCH PASS' $(CHECK_DIR)/memory/$$test.log && ! grep -q 'BENCH FAIL' $(CHECK_DIR)/memory/$$test.log \
			|| { echo "memory-checks: $$test failed, see $(CHECK_DIR)/memory/$$test.log"; failed=1; }; \
	done; \
	grep '^MEMCLOCK' $(CHECK_DIR)/memory/workload.log | tee $(CHECK_DIR)/memory/memory_clocks.rpt; \
	test $$(wc -l < $(CHECK_DIR)/memory/memory_clocks.rpt) -eq 18 || { echo "memory-checks: not 18 memory clocks"; failed=1; }; \
	exit $$failed

# THREE ENGINES
# The sign-off bench with ENGINES = 3 in the bench and in the DUT, set by a define in a file read
# ahead of the bench. Each test runs on its own, so that one failure hides no other. The bound memory
# checks stay out, as in the sign-off bench.
ENGINES3_DIR := $(CHECK_DIR)/engines3
ENGINES3_TESTS := smoke lookups control reset_core reset_cfg reset_read stale backpressure finite_buffer mixed \
	workload reset_drain parked_load epoch_late epoch_twice epoch_resets ready_skid stall_rate_v4 stall_rate_v6 \
	drop_pair ipv4_phase ipv4_latency stall_latency_v4 stall_latency_v6 subtree_rate fine_rate
ENGINES3_OPTIONS := $(call random_start_options,lpm_epoch)

bench-engines3: $(BENCH)
	@mkdir -p $(ENGINES3_DIR)
	@printf '`define BENCH_ENGINES 3\n' > $(ENGINES3_DIR)/engines.svh
	@{ echo $(ENGINES3_DIR)/engines.svh; grep -v lpm_memory_checks tb/sim_files.f; } > $(ENGINES3_DIR)/files.f
	@failed=0; for test in $(ENGINES3_TESTS); do \
		timeout $(CHECK_TIMEOUT) $(call sim_command,$(ENGINES3_DIR)/files.f,tb_housefly_lpm) $(ENGINES3_OPTIONS) \
			+test=$$test > $(ENGINES3_DIR)/$$test.log 2>&1 || failed=1; \
		grep -h 'over cycles\|rose by [^2]\|FIGURE steps_per_cycle\|one IPv6 /64 subtree\|fine interleave: mean\|BENCH FAIL' $(ENGINES3_DIR)/$$test.log; \
		if grep -q '^BENCH PASS' $(ENGINES3_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(ENGINES3_DIR)/$$test.log; then \
			echo "$$test: pass"; \
		else \
			echo "$$test: FAIL, see $(ENGINES3_DIR)/$$test.log"; failed=1; \
		fi; \
	done; exit $$failed

# RESULT MERGE ROUND-ROBIN
# A unit bench of the result merge with lone and contending sources under res_ready patterns. It
# checks every result once, the order of each source and of the engine grants, round-robin among the
# engines and a bound on the wait of every result.
merge-test:
	@mkdir -p $(CHECK_DIR)/merge
	set -o pipefail; timeout $(CHECK_TIMEOUT) $(call sim_command,tests/merge/rtl.f,tb_merge_round_robin) 2>&1 \
		| tee $(CHECK_DIR)/merge/rtl.log
	@grep -Eq $(ALL_PASSED) $(CHECK_DIR)/merge/rtl.log

# The same test on a copy whose first round-robin comparison reads 6 for the last source instead of
# 4 (bit 1 inverted), the survivor of the sign-off mutant draw. After a grant to engine 3 that engine
# then wins every contest while it has a result, so the test has to fail. Lone results pass through
# it unchanged.
MERGE_MUTANT := $(CHECK_DIR)/merge_mutant

merge-test-mutant:
	rm -rf $(MERGE_MUTANT)
	mkdir -p $(MERGE_MUTANT)
	cp -r rtl $(MERGE_MUTANT)/rtl
	sed -i "s/source > int'(last_grant)/(source == 4 ? 4 ^ 2 : source) > int'(last_grant)/" \
		$(MERGE_MUTANT)/rtl/lpm_result_merge.sv
	! cmp -s rtl/lpm_result_merge.sv $(MERGE_MUTANT)/rtl/lpm_result_merge.sv
	sed 's#^rtl/#$(MERGE_MUTANT)/rtl/#' tests/merge/rtl.f > $(MERGE_MUTANT)/rtl.f
	! timeout $(CHECK_TIMEOUT) $(call sim_command,$(MERGE_MUTANT)/rtl.f,tb_merge_round_robin) \
		> $(MERGE_MUTANT)/rtl.log 2>&1
	grep -m 4 'ERROR.*granted twice\|ERROR.*still waits' $(MERGE_MUTANT)/rtl.log
	grep '^FAIL\|passed' $(MERGE_MUTANT)/rtl.log
	@echo "the test failed on the mutated copy, as it must"

# SCAN SHIFT
# scan_run NETLIST OUT_DIR: trace the chains and shift through them. The judge reads the trace and
# the bench's verdicts, so a simulation that stops early fails every chain that it left unjudged.
define scan_run
python3 tests/scan/scan_chains.py trace $(1) $(SCAN_REPORT) $(2)
timeout $(CHECK_TIMEOUT) $(call sim_command,tests/scan/netlist.f,tb_scan_shift) -f $(2)/chains.f \
	$(NETLIST_OPTIONS) $(1) > $(2)/shift.log 2>&1 || true
endef

scan-shift: check-netlist-present $(THRESHOLD_CELLS)
	$(call scan_run,$(CHECK_NETLIST),$(CHECK_DIR)/scan)
	python3 tests/scan/scan_chains.py judge $(CHECK_DIR)/scan $(CHECK_DIR)/scan/shift.log

# The same check on damaged copies of the netlist, one with the scan inputs of two flops swapped and
# one with a flop held out of shift. Each has to fail on some chains and pass on the others.
SCAN_DAMAGED := $(CHECK_DIR)/scan_damaged

# A third copy tests the spare rule. Its first scan flop is renamed as a spare, which its chain has to
# fail. Four flops on no chain are added: a spare clocked by a spare tie, which is left out, and three
# that have to fail, a spare on clk_core, a spare on a tie net that a buffer also drives, and a flop
# on the good tie net without a spare's name.
SPARE_TIE_NET := spare_r00_c00_low
SHORTED_TIE_NET := spare_r00_c03_low
SPARE_TIED_PINS := .D($(SPARE_TIE_NET)), .SE($(SPARE_TIE_NET)), .SI($(SPARE_TIE_NET)), .QN()
SPARE_DAMAGE := \
	'  wire $(SPARE_TIE_NET);' \
	'  wire $(SHORTED_TIE_NET);' \
	'  TIELOx1_ASAP7_75t_R spare_r00_c00_tie_lo (.L($(SPARE_TIE_NET)));' \
	'  TIELOx1_ASAP7_75t_R spare_r00_c03_tie_lo (.L($(SHORTED_TIE_NET)));' \
	'  BUFx2_ASAP7_75t_R spare_r00_c03_buf (.A(clk_core), .Y($(SHORTED_TIE_NET)));' \
	'  SDFHx1_ASAP7_75t_R spare_r00_c00_flop (.CLK($(SPARE_TIE_NET)), $(SPARE_TIED_PINS));' \
	'  SDFHx1_ASAP7_75t_R spare_r00_c01_flop (.CLK(clk_core), $(SPARE_TIED_PINS));' \
	'  SDFHx1_ASAP7_75t_R spare_r00_c03_flop (.CLK($(SHORTED_TIE_NET)), $(SPARE_TIED_PINS));' \
	'  SDFHx1_ASAP7_75t_R tied_clock_flop (.CLK($(SPARE_TIE_NET)), $(SPARE_TIED_PINS));' \
	'endmodule'

scan-shift-damaged: check-netlist-present $(THRESHOLD_CELLS)
	rm -rf $(SCAN_DAMAGED)
	python3 tests/scan/break_chain.py swap $(CHECK_NETLIST) $(SCAN_DAMAGED)/swap.v
	$(call scan_run,$(SCAN_DAMAGED)/swap.v,$(SCAN_DAMAGED)/swap)
	! python3 tests/scan/scan_chains.py judge $(SCAN_DAMAGED)/swap $(SCAN_DAMAGED)/swap/shift.log \
		> $(SCAN_DAMAGED)/swap/judge.log
	grep FAIL $(SCAN_DAMAGED)/swap/judge.log
	grep -q ': pass,' $(SCAN_DAMAGED)/swap/judge.log
	python3 tests/scan/break_chain.py hold $(CHECK_NETLIST) $(SCAN_DAMAGED)/hold.v
	$(call scan_run,$(SCAN_DAMAGED)/hold.v,$(SCAN_DAMAGED)/hold)
	! python3 tests/scan/scan_chains.py judge $(SCAN_DAMAGED)/hold $(SCAN_DAMAGED)/hold/shift.log \
		> $(SCAN_DAMAGED)/hold/judge.log
	grep FAIL $(SCAN_DAMAGED)/hold/judge.log
	grep -q ': pass,' $(SCAN_DAMAGED)/hold/judge.log
	sed -e '0,/^\( SDFHx[0-9]_ASAP7_75t_[A-Z]* \)[^ ]* /s//\1spare_r00_c02_flop /' -e '/^endmodule/,$$d' \
		$(CHECK_NETLIST) > $(SCAN_DAMAGED)/spare.v
	printf '%s\n' $(SPARE_DAMAGE) >> $(SCAN_DAMAGED)/spare.v
	grep -q '^ SDFHx[0-9]_ASAP7_75t_[A-Z]* spare_r00_c02_flop ' $(SCAN_DAMAGED)/spare.v
	$(call scan_run,$(SCAN_DAMAGED)/spare.v,$(SCAN_DAMAGED)/spare)
	! python3 tests/scan/scan_chains.py judge $(SCAN_DAMAGED)/spare $(SCAN_DAMAGED)/spare/shift.log \
		> $(SCAN_DAMAGED)/spare/judge.log
	grep FAIL $(SCAN_DAMAGED)/spare/judge.log
	test $$(grep -c ': pass,' $(SCAN_DAMAGED)/spare/judge.log) -eq 15
	grep -q '^chain [0-9]*: FAIL: 1 spare flops on the chain, first spare_r00_c02_flop$$' \
		$(SCAN_DAMAGED)/spare/judge.log
	grep -q '^flops outside the chains: FAIL: 3 scan flops unchained, 0 other flops, 1 spare flops left out$$' \
		$(SCAN_DAMAGED)/spare/judge.log
	@echo "the check failed on all three damaged copies, as it must"

# HAND-OFF ABSTRACT
# Two damaged copies of the hand-off abstract. In one, the first signal pin has moved by one track,
# and the comparison with the pin shapes of release 1.0 has to name it. In the other, an obstruction
# covers the whole outline on M4 and on M5, and the abstract's read-back has to find the pin band
# closed on both layers.
HANDOFF_ABSTRACT := $(BUILD)/handoff/$(DESIGN).lef
HANDOFF_DAMAGED := $(CHECK_DIR)/handoff_damaged

handoff-pins-damaged:
	rm -rf $(HANDOFF_DAMAGED)/moved
	python3 tests/handoff/damage_abstract.py move-pin $(HANDOFF_ABSTRACT) $(KIT_DIR)/asap7_tech_m7.lef \
		$(HANDOFF_DAMAGED)/moved/$(DESIGN).lef
	! python3 tests/handoff/pin_shapes.py compare $(HANDOFF_DAMAGED)/moved/$(DESIGN).lef $(HANDOFF_PINS) \
		> $(HANDOFF_DAMAGED)/moved/pins.log
	cat $(HANDOFF_DAMAGED)/moved/pins.log
	grep -q '^pin shapes: 1 of [0-9]* pins differ .*(1 moved)$$' $(HANDOFF_DAMAGED)/moved/pins.log
	@echo "the check failed on the damaged copy, as it must"

handoff-band-damaged: HANDOFF_DIR = $(HANDOFF_DAMAGED)/obstructed
handoff-band-damaged:
	rm -rf $(HANDOFF_DAMAGED)/obstructed
	python3 tests/handoff/damage_abstract.py obstruct $(HANDOFF_ABSTRACT) $(HANDOFF_DAMAGED)/obstructed/$(DESIGN).lef
	! HANDOFF_VIEW=lef $(call handoff_command,flow/handoff_readback.tcl) > $(HANDOFF_DAMAGED)/obstructed/lef.log 2>&1
	grep "^M[45] pin band\|FLOW CHECK\|^read-back" $(HANDOFF_DAMAGED)/obstructed/lef.log
	for layer in M4 M5; do \
		grep -q "^$$layer pin band: [0-9]* pins, 0 open" $(HANDOFF_DAMAGED)/obstructed/lef.log || exit 1; \
		grep -q "FLOW CHECK: $$layer pin band: .* blocked by an obstruction" $(HANDOFF_DAMAGED)/obstructed/lef.log \
			|| exit 1; \
	done
	@echo "the check failed on the damaged copy, as it must"
