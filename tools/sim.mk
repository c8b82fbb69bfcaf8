# Project simulations on the four-state simulator
#
# The sign-off benches run in Verilator. The runs here use the simulator of
# tools.mk (SIM_EXE) for what needs four states, netlists or a random
# two-state start. Each run writes a log under SIM_BUILD and passes only on
# its own verdict line.

SIM_BUILD ?= build/sim
SIM_SEEDS ?= 1 2 3 4
# Core clock of the top bench's netlist runs
SIM_PERIOD_NS ?= 0.909

SIM_RTL = rtl/ipp_pkg.sv $(filter-out rtl/ipp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS = $(sort $(wildcard sim/macros/*.v))
SIM_RTL_CELLS = $(sort $(wildcard sim/cells/*.v))
SIM_CELLS = $(SIM_BUILD)/cells/asap7_cells.v
SIM_BAD_CELLS = $(SIM_BUILD)/cells/asap7_cells_bad_dff.v
SIM_NETLIST_OPTIONS = --timescale 1ns/1ps -nospecify
TAP_START = tests/sim/netlist/ipp_tap_start.sv

# Netlists: the final one of each level once it exists (the top's after its hold ECO),
# else the synthesized one
SLICE_SYNTH = build/ipp_slice/synth/ipp_slice.v
TOP_SYNTH = build/ipp_top/synth/ipp_top.v
SLICE_FINAL ?= build/ipp_slice/final/ipp_slice.v
TOP_FINAL ?= build/ipp_top/eco/ipp_top.v
SLICE_NETLIST ?= $(firstword $(wildcard $(SLICE_FINAL)) $(SLICE_SYNTH))
TOP_NETLIST ?= $(firstword $(wildcard $(TOP_FINAL)) $(TOP_SYNTH))

# Run the simulator with $(1) into log $(2), in folder $(4) if given; pass
# when it exits 0 and the log's last PASS or FAIL line is $(3)
define sim_judge
	@mkdir -p $(dir $(2))
	@echo "sim: $(2)"
	@$(if $(4),(cd $(4) && $(SIM_EXE) sim $(1)),$(SIM_EXE) sim $(1)) > $(2) 2>&1; status=$$?; \
	  verdict=$$(grep -E '(PASS|FAIL)' $(2) | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "$(3)" ]; then echo "  pass: $$verdict"; \
	  else echo "  FAIL: exit $$status, $${verdict:-no verdict}"; exit 1; fi
endef

# The same, for a bad input that the check must refuse
define sim_refuse
	@mkdir -p $(dir $(2))
	@echo "sim: $(2) (must fail)"
	@$(SIM_EXE) sim $(1) > $(2) 2>&1; status=$$?; \
	  verdict=$$(grep -E '(PASS|FAIL)' $(2) | tail -1); \
	  if [ $$status -ne 0 ] && echo "$$verdict" | grep -q FAIL; then echo "  refused as it must be: $$verdict"; \
	  else echo "  FAIL: the check took the bad input (exit $$status, $${verdict:-no verdict})"; exit 1; fi
endef

.PHONY: sim-all sim-cells sim-x-reset sim-x-reset-rtl sim-x-reset-synth sim-x-reset-netlist sim-x-reset-bad \
  sim-scan sim-scan-slice sim-scan-slice-broken sim-scan-top sim-scan-order sim-scan-order-swapped \
  sim-scan-order-flipped sim-mbist-netlist sim-top-netlist sim-top-netlist-refused \
  sim-tck-stopped sim-tck-stopped-assertions sim-mbist-window \
  sim-counters sim-counters-rtl sim-counters-offset sim-counters-late-carry

sim-all: sim-x-reset sim-scan sim-mbist-netlist sim-tck-stopped sim-mbist-window sim-counters

# Kit cell models in every threshold flavour
$(SIM_CELLS) $(SIM_BAD_CELLS) &:
	scripts/sim_cells.sh $(SIM_BUILD)/cells

sim-cells: $(SIM_CELLS)

# Control outputs known after the core, APB and TAP resets, from unknown
# flops everywhere, the TAP's included
X_RESET_TB = tests/sim/x_reset/ipp_x_reset_tb.sv

sim-x-reset: sim-x-reset-rtl sim-x-reset-synth sim-x-reset-bad sim-x-reset-netlist

sim-x-reset-rtl:
	$(call sim_judge,--timescale 1ns/1ps $(SIM_RTL) $(SIM_MACROS) $(SIM_RTL_CELLS) $(X_RESET_TB) \
	  --top ipp_x_reset_tb,$(SIM_BUILD)/x_reset/rtl.log,X_RESET PASS)

sim-x-reset-synth: $(SIM_CELLS)
	$(call sim_judge,$(SIM_NETLIST_OPTIONS) $(SIM_CELLS) $(SIM_MACROS) $(SLICE_SYNTH) $(TOP_SYNTH) \
	  $(X_RESET_TB) --top ipp_x_reset_tb,$(SIM_BUILD)/x_reset/synth.log,X_RESET PASS)

# The synthesized netlists pass, so a failure here comes from the bad flop model
sim-x-reset-bad: $(SIM_BAD_CELLS)
	$(call sim_refuse,$(SIM_NETLIST_OPTIONS) $(SIM_BAD_CELLS) $(SIM_MACROS) $(SLICE_SYNTH) $(TOP_SYNTH) \
	  $(X_RESET_TB) --top ipp_x_reset_tb,$(SIM_BUILD)/x_reset/bad_dff.log)

sim-x-reset-netlist: $(SIM_CELLS)
	$(call sim_judge,$(SIM_NETLIST_OPTIONS) $(SIM_CELLS) $(SIM_MACROS) $(SLICE_NETLIST) $(TOP_NETLIST) \
	  $(X_RESET_TB) --top ipp_x_reset_tb,$(SIM_BUILD)/x_reset/netlist.log,X_RESET PASS)


# Scan shift through every chain of the final netlists
SCAN_TB = tests/sim/scan_shift/ipp_scan_shift_tb.sv
SLICE_SCAN_FLOPS = $$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7' $(SLICE_FINAL))

sim-scan: sim-scan-slice sim-scan-slice-broken sim-scan-top sim-scan-order sim-scan-order-swapped \
  sim-scan-order-flipped

sim-scan-slice: $(SIM_CELLS)
	$(call sim_judge,$(SIM_NETLIST_OPTIONS) $(SIM_CELLS) $(SIM_MACROS) $(SLICE_FINAL) $(SCAN_TB) \
	  --top ipp_scan_shift_tb +expected_length=$(SLICE_SCAN_FLOPS),$(SIM_BUILD)/scan/slice.log,SCAN_SHIFT PASS)

# Tie the scan input of the hundredth scan flop low; the chain must then fail
$(SIM_BUILD)/scan/ipp_slice_broken.v: $(SLICE_FINAL)
	@mkdir -p $(dir $@)
	awk '/^ *SDF[HL]x[0-9]*_ASAP7/ {count++; if (count == 100) armed = 1} \
	  armed && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); armed = 0} {print}' $< > $@
	! cmp -s $< $@

sim-scan-slice-broken: $(SIM_CELLS) $(SIM_BUILD)/scan/ipp_slice_broken.v
	$(call sim_refuse,$(SIM_NETLIST_OPTIONS) $(SIM_CELLS) $(SIM_MACROS) $(SIM_BUILD)/scan/ipp_slice_broken.v \
	  $(SCAN_TB) --top ipp_scan_shift_tb +expected_length=$(SLICE_SCAN_FLOPS),$(SIM_BUILD)/scan/slice_broken.log)

TOP_SCAN_FLOPS = $$(( $$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7' $(TOP_SCAN_NETLIST)) + 8 * $(SLICE_SCAN_FLOPS) ))
TOP_SCAN_NETLIST ?= $(TOP_FINAL)

sim-scan-top: $(SIM_CELLS) $(TOP_SCAN_NETLIST)
	$(call sim_judge,$(SIM_NETLIST_OPTIONS) -DSCAN_TOP $(SIM_CELLS) $(SIM_MACROS) $(SLICE_FINAL) $(TOP_SCAN_NETLIST) \
	  $(SCAN_TB) --top ipp_scan_shift_tb +expected_total=$(TOP_SCAN_FLOPS),$(SIM_BUILD)/scan/top.log,SCAN_SHIFT PASS)

# Every chain element read by name after each of a set of loads, and every bit
# unloaded, against the scan description of the netlists simulated
SCAN_ORDER = tests/sim/scan_shift/scan_order.py
SCAN_DESCRIPTION = $(SIM_BUILD)/scan/ipp_top.scan
SCAN_ORDER_RUN = $(SIM_NETLIST_OPTIONS) -DSCAN_TOP -DSCAN_ORDER $(SIM_CELLS) $(SIM_MACROS) $(SLICE_FINAL) \
  $(TOP_SCAN_NETLIST) $(SCAN_TB) --top ipp_scan_shift_tb
SCAN_SWAP = 3:2000:2001
SCAN_FLIP = 5:100

$(SCAN_DESCRIPTION): $(TOP_SCAN_NETLIST) $(SLICE_FINAL) scripts/scan_description.py scripts/check_chains.py \
  $(addprefix constraints/ipp_top/,shift.sdc capture.sdc clocks.tcl ports.tcl)
	python3 scripts/scan_description.py $(TOP_SCAN_NETLIST) $(SLICE_FINAL) -o $@

sim-scan-order: $(SIM_CELLS) $(SCAN_DESCRIPTION)
	python3 $(SCAN_ORDER) $(SCAN_DESCRIPTION) -o $(SIM_BUILD)/scan/order/scan_order.svh
	$(call sim_judge,-I$(SIM_BUILD)/scan/order $(SCAN_ORDER_RUN),$(SIM_BUILD)/scan/order.log,SCAN_SHIFT PASS)

# The same description with two neighbouring flops swapped, and with one flop's inversion flipped
sim-scan-order-swapped: $(SIM_CELLS) $(SCAN_DESCRIPTION)
	python3 $(SCAN_ORDER) $(SCAN_DESCRIPTION) --swap $(SCAN_SWAP) -o $(SIM_BUILD)/scan/swapped/scan_order.svh
	$(call sim_refuse,-I$(SIM_BUILD)/scan/swapped $(SCAN_ORDER_RUN),$(SIM_BUILD)/scan/order_swapped.log)

sim-scan-order-flipped: $(SIM_CELLS) $(SCAN_DESCRIPTION)
	python3 $(SCAN_ORDER) $(SCAN_DESCRIPTION) --flip $(SCAN_FLIP) -o $(SIM_BUILD)/scan/flipped/scan_order.svh
	$(call sim_refuse,-I$(SIM_BUILD)/scan/flipped $(SCAN_ORDER_RUN),$(SIM_BUILD)/scan/order_flipped.log)

# The top bench and its cases come from SIM_BENCH_DIR where it is given (a
# patched copy of the sources), and the runs that use them start there,
# because the bench opens its cases by relative path
SIM_BENCH_DIR ?=
sim_path = $(if $(SIM_BENCH_DIR),$(abspath $(1)),$(1))

# The top bench on netlists: $(1) slice, $(2) top, $(3) test
top_bench_run = $(SIM_NETLIST_OPTIONS) -Itb -DTAP_DUT=ipp_top_tb.dut $(call sim_path,$(SIM_CELLS) $(SIM_MACROS) $(1) \
  $(2)) tb/ipp_top_harness.sv tb/ipp_top_tb.sv $(call sim_path,$(TAP_START)) --top ipp_top_tb --top ipp_tap_start \
  --seed 1 +period_ns=$(SIM_PERIOD_NS) +test=$(3)

# MBIST on the top netlist, with no fault and then with a stuck bit in one
# macro of each shape
MBIST_RUN = $(call top_bench_run,$(SLICE_NETLIST),$(TOP_NETLIST),mbist_fault)

FAULT_256X32 = '+sram_fault=u_slice1.u_port_vlan.g_way[2],200,7,1' +fault_slice=1 +fault_macro=2 +fault_address=200
FAULT_256X64 = '+sram_fault=u_slice3.u_bridge_domain.u_upper,0,0,1' +fault_slice=3 +fault_macro=5 +fault_address=0
FAULT_128X64 = '+sram_fault=u_slice6.u_gateway.u_gateway,100,40,0' +fault_slice=6 +fault_macro=7 +fault_address=100

sim-mbist-netlist: $(SIM_CELLS)
	$(call sim_judge,$(subst +test=mbist_fault,+test=mbist,$(MBIST_RUN)),$(SIM_BUILD)/mbist/no_fault.log,BENCH PASS,$(SIM_BENCH_DIR))
	$(call sim_judge,$(MBIST_RUN) $(FAULT_256X32),$(SIM_BUILD)/mbist/way_256x32.log,BENCH PASS,$(SIM_BENCH_DIR))
	$(call sim_judge,$(MBIST_RUN) $(FAULT_256X64),$(SIM_BUILD)/mbist/upper_256x64.log,BENCH PASS,$(SIM_BENCH_DIR))
	$(call sim_judge,$(MBIST_RUN) $(FAULT_128X64),$(SIM_BUILD)/mbist/gateway_128x64.log,BENCH PASS,$(SIM_BENCH_DIR))

# One test of the top bench (TOP_TEST) on the netlists, and the same test
# on netlists that must fail it (REFUSED_SLICE_NETLIST, REFUSED_TOP_NETLIST),
# such as those of a release without the change that the test covers
TOP_TEST ?= workload
TOP_TEST_RUN = $(call top_bench_run,$(SLICE_NETLIST),$(TOP_NETLIST),$(TOP_TEST))
REFUSED_SLICE_NETLIST ?= $(SLICE_NETLIST)
REFUSED_TOP_NETLIST ?= $(TOP_NETLIST)
REFUSED_RUN = $(call top_bench_run,$(REFUSED_SLICE_NETLIST),$(REFUSED_TOP_NETLIST),$(TOP_TEST))

sim-top-netlist: $(SIM_CELLS)
	$(call sim_judge,$(TOP_TEST_RUN),$(SIM_BUILD)/top_netlist/$(TOP_TEST).log,BENCH PASS,$(SIM_BENCH_DIR))

# The top bench ends with status 0 after BENCH FAIL, so its refusal is that line
sim-top-netlist-refused: $(SIM_CELLS)
	@mkdir -p $(SIM_BUILD)/top_netlist
	@echo "sim: $(SIM_BUILD)/top_netlist/$(TOP_TEST)_refused.log (must fail)"
	@$(if $(SIM_BENCH_DIR),(cd $(SIM_BENCH_DIR) && $(SIM_EXE) sim $(REFUSED_RUN)),$(SIM_EXE) sim $(REFUSED_RUN)) \
	  > $(SIM_BUILD)/top_netlist/$(TOP_TEST)_refused.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/top_netlist/$(TOP_TEST)_refused.log | tail -1); \
	  case "$$verdict" in "BENCH FAIL"*) echo "  refused as it must be: exit $$status, $$verdict";; \
	  *) echo "  FAIL: the test took the bad netlist (exit $$status, $${verdict:-no verdict})"; exit 1;; esac

# Random two-state start of the top with tck stopped; no MBIST control may
# reach a slice. The design's assertions are dropped here, and run apart below.
TCK_STOPPED_RUN = --timescale 1ns/1ps -Itb $(SIM_RTL) $(SIM_MACROS) $(SIM_RTL_CELLS) tb/ipp_top_harness.sv \
  tests/sim/tck_stopped/ipp_tck_stopped_tb.sv --top ipp_tck_stopped_tb --two-state-module ipp_top \
  +tck_stopped +test=workload +period_ns=0.909

sim-tck-stopped:
	@for seed in $(SIM_SEEDS); do \
	  log=$(SIM_BUILD)/tck_stopped/seed$$seed.log; mkdir -p $(SIM_BUILD)/tck_stopped; \
	  $(SIM_EXE) sim $(TCK_STOPPED_RUN) --seed $$seed --two-state=random:$$seed --two-state-no-assert > $$log 2>&1; \
	  status=$$?; seen=$$(awk '/^MBIST controls seen at the slices after reset:/ {print $$(NF-1)}' $$log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ "$$seen" = "0" ]; then \
	    echo "sim: tck stopped, random start $$seed: pass"; \
	  else echo "sim: tck stopped, random start $$seed: FAIL (exit $$status, $${verdict:-no verdict}, MBIST controls in $${seen:-unknown} cycles), see $$log"; exit 1; fi; \
	done

sim-tck-stopped-assertions:
	$(call sim_judge,$(TCK_STOPPED_RUN) --seed 1 --two-state=random:1,$(SIM_BUILD)/tck_stopped/assertions.log,BENCH PASS)

# The top bench's MBIST run with the operations at the slices recorded: the
# power window that the run prints must lie inside them
MBIST_WINDOW_RUN = --timescale 1ns/1ps -Itb $(SIM_RTL) $(SIM_MACROS) $(SIM_RTL_CELLS) tb/ipp_top_harness.sv \
  tests/sim/mbist_window/ipp_mbist_window_tb.sv --top ipp_mbist_window_tb +test=mbist +period_ns=0.909

sim-mbist-window:
	$(call sim_judge,$(MBIST_WINDOW_RUN),$(SIM_BUILD)/mbist_window/rtl.log,BENCH PASS)
	python3 scripts/check_window.py $(SIM_BUILD)/mbist_window/rtl.log

# Every event counter of every slice read over APB one event short of the
# carry into its upper half, at it and just past it, with each event driven
# at full rate
COUNTERS_RUN = --timescale 1ns/1ps -Itb $(SIM_MACROS) $(SIM_RTL_CELLS) tb/ipp_top_harness.sv \
  tests/sim/counters/ipp_counters_tb.sv --top ipp_counters_tb +test=counters +period_ns=0.909 +limit_us=1000
COUNTERS_LATE = $(SIM_BUILD)/counters/ipp_event_counters_late.sv

sim-counters: sim-counters-rtl sim-counters-offset sim-counters-late-carry

sim-counters-rtl:
	$(call sim_judge,$(SIM_RTL) $(COUNTERS_RUN),$(SIM_BUILD)/counters/rtl.log,COUNTERS PASS)

# Expect one event more than each counter saw
sim-counters-offset:
	$(call sim_refuse,$(SIM_RTL) $(COUNTERS_RUN) +counter_offset=1,$(SIM_BUILD)/counters/offset.log)

# Carry into the upper half one event late, which only the reads at the carry can see
$(COUNTERS_LATE): rtl/ipp_event_counters.sv
	@mkdir -p $(dir $@)
	{ echo "// generated by tools/sim.mk from $<, carrying one event late"; \
	  sed "s/low == 16'hFFFE;/low == 16'hFFFF;/" $<; } > $@
	grep -q "low == 16'hFFFF;" $@

sim-counters-late-carry: $(COUNTERS_LATE)
	$(call sim_refuse,$(filter-out rtl/ipp_event_counters.sv,$(SIM_RTL)) $(COUNTERS_LATE) $(COUNTERS_RUN),$(SIM_BUILD)/counters/late_carry.log)

# Routed 64-byte traffic at the 1.2 GHz grade's period
#
# Release 1.2's function with the core clock at 833 ps, where one 64-byte
# packet arrives every 252/125 cycles and a slice takes 0.992 passes a cycle.
# The bad case offers the 1.1 GHz grade's rate, one packet every 231/125
# cycles, which no slice holds, and must measure under 99.9%. The netlist runs
# take the grade's final netlists from ROUTED64_SLICE_NETLIST and
# ROUTED64_TOP_NETLIST, and write a VCD of each level's window into
# ROUTED64_VCD_DIR where it is given.
ROUTED64_BUILD = build/sim-routed64
ROUTED64_SOURCES = build/srcfirst/src
ROUTED64_THREADS ?= 3
ROUTED64_OPTIONS = --timescale 1ns/1ps --seed 1 --threads $(ROUTED64_THREADS) --build-threads $(ROUTED64_THREADS) \
  +period_ns=0.833
ROUTED64_RATE = +rate_numerator=252 +rate_denominator=125
ROUTED64_BAD_RATE = +rate_numerator=231 +rate_denominator=125 +bad_case
ROUTED64_BENCH = $(addprefix tests/sim/routed64/ipp_routed64_,pkg.sv lane.sv)
ROUTED64_SLICE_BENCH = $(ROUTED64_BENCH) tests/sim/routed64/ipp_routed64_slice_tb.sv --top ipp_routed64_slice_tb
ROUTED64_TOP_BENCH = $(ROUTED64_BENCH) tests/sim/routed64/ipp_routed64_top_tb.sv --top ipp_routed64_top_tb

# The patched RTL, its package first, listed by the shell once srcfirst-sources has written it
ROUTED64_RTL = $(ROUTED64_SOURCES)/rtl/ipp_pkg.sv $$(ls $(ROUTED64_SOURCES)/rtl/*.sv | grep -v /ipp_pkg.sv) \
  $(ROUTED64_SOURCES)/sim/macros/*.v $(ROUTED64_SOURCES)/sim/cells/*.v

ROUTED64_SLICE_NETLIST ?=
ROUTED64_TOP_NETLIST ?=
ROUTED64_VCD_DIR ?=
ROUTED64_CELLS = $(ROUTED64_BUILD)/cells/asap7_cells.v
ROUTED64_NETLIST = -nospecify $(ROUTED64_CELLS) $(SIM_MACROS)
routed64_vcd = $(if $(ROUTED64_VCD_DIR),+vcd=$(ROUTED64_VCD_DIR)/$(1).vcd)
routed64_vcd_clear = $(if $(ROUTED64_VCD_DIR),rm -f $(ROUTED64_VCD_DIR)/$(1).vcd)
routed64_vcd_check = $(if $(ROUTED64_VCD_DIR),@test -s $(ROUTED64_VCD_DIR)/$(1).vcd || \
  { echo "  FAIL: no VCD in $(ROUTED64_VCD_DIR)/$(1).vcd"; exit 1; })

# Run the simulator with $(1) into log $(2) and pass on ROUTED64 PASS with a
# figure that reaches 99.9 ($(3) = reach) or stays under it ($(3) = under)
define routed64_judge
	@mkdir -p $(dir $(2))
	@echo "sim: $(2)"
	@start=$$(date +%s%N); $(SIM_EXE) sim $(1) > $(2) 2>&1; status=$$?; \
	  echo "wall time $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(2); \
	  verdict=$$(grep -E '^ROUTED64 (PASS|FAIL)' $(2) | tail -1); \
	  figure=$$(awk '$$1 == "FIGURE" && $$2 == "routed64_line_rate_pct" {value = $$3} END {print value}' $(2)); \
	  grep -E '^FIGURE routed64_slice' $(2) | sed 's/^/  /'; \
	  echo "  $${verdict:-no verdict}, routed64_line_rate_pct $${figure:-missing}, $$(tail -1 $(2))"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "ROUTED64 PASS" ]; then echo "  FAIL: exit $$status"; exit 1; fi; \
	  if ! echo "$$figure" | grep -Eq '^[0-9]+(\.[0-9]+)?$$'; then echo "  FAIL: no figure"; exit 1; fi; \
	  reached=$$(awk -v figure=$$figure 'BEGIN {print (figure >= 99.9) ? "yes" : "no"}'); \
	  case "$(3):$$reached" in \
	    reach:yes) echo "  pass: at least 99.9";; \
	    under:no) echo "  pass: under 99.9, as the bad case must be";; \
	    reach:no) echo "  FAIL: under 99.9"; exit 1;; \
	    *) echo "  FAIL: the bad case reached 99.9"; exit 1;; \
	  esac
endef

.PHONY: sim-routed64-rtl sim-routed64-rtl-slice sim-routed64-rtl-top sim-routed64-bad sim-routed64-bad-slice \
  sim-routed64-bad-top sim-routed64-netlist sim-routed64-netlist-slice sim-routed64-netlist-top \
  sim-routed64-netlist-inputs

sim-routed64-rtl: sim-routed64-rtl-slice sim-routed64-rtl-top

sim-routed64-rtl-slice: srcfirst-sources
	$(call routed64_judge,$(ROUTED64_OPTIONS) $(ROUTED64_RTL) $(ROUTED64_SLICE_BENCH) $(ROUTED64_RATE),$(ROUTED64_BUILD)/rtl/slice.log,reach)

sim-routed64-rtl-top: srcfirst-sources
	$(call routed64_judge,$(ROUTED64_OPTIONS) $(ROUTED64_RTL) $(ROUTED64_TOP_BENCH) $(ROUTED64_RATE),$(ROUTED64_BUILD)/rtl/top.log,reach)

sim-routed64-bad: sim-routed64-bad-slice sim-routed64-bad-top

sim-routed64-bad-slice: srcfirst-sources
	$(call routed64_judge,$(ROUTED64_OPTIONS) $(ROUTED64_RTL) $(ROUTED64_SLICE_BENCH) $(ROUTED64_BAD_RATE),$(ROUTED64_BUILD)/bad/slice.log,under)

sim-routed64-bad-top: srcfirst-sources
	$(call routed64_judge,$(ROUTED64_OPTIONS) $(ROUTED64_RTL) $(ROUTED64_TOP_BENCH) $(ROUTED64_BAD_RATE),$(ROUTED64_BUILD)/bad/top.log,under)

$(ROUTED64_CELLS):
	scripts/sim_cells.sh $(dir $@)

sim-routed64-netlist: sim-routed64-netlist-slice sim-routed64-netlist-top

# Name both netlists and record which were simulated
sim-routed64-netlist-inputs:
	@test -n "$(ROUTED64_SLICE_NETLIST)" && test -n "$(ROUTED64_TOP_NETLIST)" || \
	  { echo "sim: set ROUTED64_SLICE_NETLIST and ROUTED64_TOP_NETLIST"; exit 1; }
	@mkdir -p $(ROUTED64_BUILD)/netlist $(ROUTED64_VCD_DIR)
	sha256sum $(ROUTED64_SLICE_NETLIST) $(ROUTED64_TOP_NETLIST) > $(ROUTED64_BUILD)/netlist/netlists.sha256
	@cat $(ROUTED64_BUILD)/netlist/netlists.sha256

sim-routed64-netlist-slice: $(ROUTED64_CELLS) sim-routed64-netlist-inputs
	$(call routed64_vcd_clear,ipp_slice)
	$(call routed64_judge,$(ROUTED64_OPTIONS) $(ROUTED64_NETLIST) $(ROUTED64_SLICE_NETLIST) $(ROUTED64_SLICE_BENCH) \
	  $(ROUTED64_RATE) $(call routed64_vcd,ipp_slice),$(ROUTED64_BUILD)/netlist/slice.log,reach)
	$(call routed64_vcd_check,ipp_slice)

sim-routed64-netlist-top: $(ROUTED64_CELLS) sim-routed64-netlist-inputs
	$(call routed64_vcd_clear,ipp_top)
	$(call routed64_judge,$(ROUTED64_OPTIONS) $(ROUTED64_NETLIST) $(ROUTED64_SLICE_NETLIST) $(ROUTED64_TOP_NETLIST) \
	  $(ROUTED64_TOP_BENCH) $(ROUTED64_RATE) $(call routed64_vcd,ipp_top),$(ROUTED64_BUILD)/netlist/top.log,reach)
	$(call routed64_vcd_check,ipp_top)

# Workload activity for power at the 1.2 GHz grade
#
# Each workload runs twice on the final netlists. The first run is judged on
# its verdict and prints the power window. The second repeats it with the
# simulator counting the activity of the design's nets over that window,
# which tests/sim/activity closes, into POWER_SIM_BUILD/LEVEL_WORKLOAD.saif.
# Zero-width glitches are not counted.
POWER_SIM_BUILD ?= build/sim-power-fast
POWER_PERIOD_NS ?= 0.833
POWER_SIM_THREADS ?= 4
POWER_BENCH_DIR ?= build/srcfirst/src
POWER_SLICE_NETLIST ?= build/ipp_slice_fast/final/ipp_slice.v
POWER_TOP_NETLIST ?= build/ipp_top_fast/eco/ipp_top.v
POWER_CELLS = $(POWER_SIM_BUILD)/cells/asap7_cells.v
POWER_WINDOW_TOP = tests/sim/activity/ipp_activity_window.sv

POWER_RUN = $(SIM_NETLIST_OPTIONS) --seed 1 --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
  +period_ns=$(POWER_PERIOD_NS) $(POWER_CELLS) $(SIM_MACROS)

# The locked benches from the patched copy that sign-off runs, with its
# cases, and the top's TAP started known as in the other netlist runs
POWER_SLICE_BENCH = -I$(POWER_BENCH_DIR)/tb $(POWER_BENCH_DIR)/tb/ipp_slice_harness.sv \
  $(POWER_BENCH_DIR)/tb/ipp_slice_tb.sv --top ipp_slice_tb +cases=$(POWER_BENCH_DIR)/tests/cases
POWER_TOP_BENCH = -I$(POWER_BENCH_DIR)/tb -DTAP_DUT=ipp_top_tb.dut $(POWER_BENCH_DIR)/tb/ipp_top_harness.sv \
  $(POWER_BENCH_DIR)/tb/ipp_top_tb.sv $(TAP_START) --top ipp_top_tb --top ipp_tap_start \
  +cases=$(POWER_BENCH_DIR)/tests/cases

# The routed 64-byte benches, from copies without their VCD calls. With
# $dumpvars anywhere in the sources, even where it never runs, the
# simulator's activity count ran about 30 times slower (55 s against 1.7 s
# for the slice's first 2.2 us).
POWER_ROUTED64_COPY = $(POWER_SIM_BUILD)/routed64
POWER_ROUTED64_SLICE_BENCH = $(ROUTED64_BENCH) $(POWER_ROUTED64_COPY)/ipp_routed64_slice_tb.sv --top ipp_routed64_slice_tb
POWER_ROUTED64_TOP_BENCH = $(ROUTED64_BENCH) $(POWER_ROUTED64_COPY)/ipp_routed64_top_tb.sv --top ipp_routed64_top_tb

$(POWER_ROUTED64_COPY)/%.sv: tests/sim/routed64/%.sv
	@mkdir -p $(dir $@)
	{ echo "// generated by tools/sim.mk from $<, without its VCD calls"; \
	  sed -E '/^ *\$$dump(file|vars|off|flush)\b.*; *$$/d' $<; } > $@
	@test "$$(grep -c '\$$dump' $<)" = 4 && ! grep -q '\$$dump' $@ || \
	  { echo "sim: expected exactly four VCD calls in $<, on lines of their own"; rm -f $@; exit 1; }

# Each workload's verdict and window, as an awk program that sets start and end
POWER_VERDICT_workload = BENCH PASS
POWER_VERDICT_mbist = BENCH PASS
POWER_VERDICT_routed64 = ROUTED64 PASS
POWER_WINDOW_workload = $$1 == "FIGURE" && $$2 == "traffic_start_ns" {start = $$3} \
  $$1 == "FIGURE" && $$2 == "traffic_end_ns" {end = $$3}
POWER_WINDOW_mbist = $$1 == "FIGURE" && $$2 == "mbist_window_start_ns" {start = $$3} \
  $$1 == "FIGURE" && $$2 == "mbist_window_end_ns" {end = $$3}
POWER_WINDOW_routed64 = $$1 == "routed64:" && $$2 == "window" {start = $$3; end = $$4}

# Judge the run $(3) of level $(1) and workload $(2), then count the
# activity of scope $(4) over the window that it printed
define power_activity
	@mkdir -p $(POWER_SIM_BUILD)
	@rm -f $(POWER_SIM_BUILD)/$(1)_$(2).saif $(POWER_SIM_BUILD)/$(1)_$(2).window
	@echo "activity: $(1) $(2): judged run, $(POWER_SIM_BUILD)/$(1)_$(2).log"
	@log=$(POWER_SIM_BUILD)/$(1)_$(2).log; begin=$$(date +%s); \
	  $(SIM_EXE) sim $(POWER_RUN) $(3) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^(BENCH|ROUTED64) (PASS|FAIL)' $$log | tail -1); \
	  window=$$(awk '$(POWER_WINDOW_$(2)) END {if (start != "" && end != "") print start, end}' $$log); \
	  echo "  $${verdict:-no verdict}, window $${window:-missing} ns, $$(( $$(date +%s) - begin )) s"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "$(POWER_VERDICT_$(2))" ]; then echo "  FAIL: exit $$status"; exit 1; fi; \
	  if [ -z "$$window" ]; then echo "  FAIL: no window in $$log"; exit 1; fi; \
	  echo "$$window $(4)" > $(POWER_SIM_BUILD)/$(1)_$(2).window
	@echo "activity: $(1) $(2): counted run, $(POWER_SIM_BUILD)/$(1)_$(2).saif"
	@log=$(POWER_SIM_BUILD)/$(1)_$(2)_activity.log; saif=$(POWER_SIM_BUILD)/$(1)_$(2).saif; begin=$$(date +%s); \
	  read start end scope < $(POWER_SIM_BUILD)/$(1)_$(2).window; \
	  from_ps=$$(awk -v start=$$start 'BEGIN {printf "%d", start * 1000 + 0.5}'); \
	  $(SIM_EXE) sim $(POWER_RUN) $(3) $(POWER_WINDOW_TOP) --top ipp_activity_window +activity_end_ns=$$end \
	    --activity $$saif --activity-scope $$scope --activity-from $$from_ps > $$log 2>&1; status=$$?; \
	  duration=$$(awk '$$1 == "(DURATION" {sub(/\)/, "", $$2); print $$2; exit}' $$saif 2>/dev/null); \
	  expected=$$(awk -v start=$$start -v end=$$end 'BEGIN {printf "%d", end * 1000 + 0.5 - int(start * 1000 + 0.5)}'); \
	  echo "  $$(grep -m1 '^ACTIVITY END' $$log || echo 'no window end'), $${duration:-no} ps counted, $$(( $$(date +%s) - begin )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q '^ACTIVITY END' $$log; then echo "  FAIL: exit $$status, see $$log"; exit 1; fi; \
	  if [ -z "$$duration" ] || [ $$(( duration - expected )) -gt 1 ] || [ $$(( expected - duration )) -gt 1 ]; then \
	    echo "  FAIL: $$saif counts $${duration:-no} ps, the window is $$expected ps"; exit 1; fi
endef

.PHONY: sim-power-activity sim-power-activity-slice sim-power-activity-top

sim-power-activity: sim-power-activity-slice sim-power-activity-top

$(POWER_CELLS):
	scripts/sim_cells.sh $(dir $@)

sim-power-activity-slice: $(POWER_CELLS) $(POWER_ROUTED64_COPY)/ipp_routed64_slice_tb.sv
	$(call power_activity,ipp_slice,workload,$(POWER_SLICE_NETLIST) $(POWER_SLICE_BENCH) +test=workload,ipp_slice_tb.dut)
	$(call power_activity,ipp_slice,routed64,$(POWER_SLICE_NETLIST) $(POWER_ROUTED64_SLICE_BENCH) $(ROUTED64_RATE),ipp_routed64_slice_tb.dut)
	$(call power_activity,ipp_slice,mbist,$(POWER_SLICE_NETLIST) $(POWER_SLICE_BENCH) +test=mbist,ipp_slice_tb.dut)

sim-power-activity-top: $(POWER_CELLS) $(POWER_ROUTED64_COPY)/ipp_routed64_top_tb.sv
	$(call power_activity,ipp_top,workload,$(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_TOP_BENCH) +test=workload,ipp_top_tb.dut)
	$(call power_activity,ipp_top,routed64,$(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_ROUTED64_TOP_BENCH) $(ROUTED64_RATE),ipp_routed64_top_tb.dut)
	$(call power_activity,ipp_top,mbist,$(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_TOP_BENCH) +test=mbist,ipp_top_tb.dut)

# Mends of the APB slave and the TAP
#
# Two benches that drive the pins of ipp_top themselves, because the top
# harness always runs a scenario of its own and then ends the run. The RTL
# with the mends must pass both, and release 1.2's RTL must fail both. The
# netlist forms take SLICE_NETLIST and TOP_NETLIST and leave out the TAP
# bench's check that reads the instruction register by name.
MENDS_SIM_BUILD = $(SIM_BUILD)/mends
MENDS_SIM_THREADS ?= 2
MENDS_SIM_OPTIONS = --seed 1 --threads $(MENDS_SIM_THREADS) --build-threads $(MENDS_SIM_THREADS)
MENDS_SOURCES = build/mends/src
MENDS_BEFORE_SOURCES = build/srcfirst/src

# The patched RTL of $(1), its package first, listed by the shell once the
# sources are written
mends_rtl_run = $(MENDS_SIM_OPTIONS) --timescale 1ns/1ps +period_ns=0.909 $(1)/rtl/ipp_pkg.sv \
  $$(ls $(1)/rtl/*.sv | grep -v /ipp_pkg.sv) $(SIM_MACROS) $(SIM_RTL_CELLS)

# The netlists under bench $(1), with the TAP's state flops started known as
# in the other netlist runs
mends_netlist_run = $(MENDS_SIM_OPTIONS) -DTAP_DUT=$(1).dut $(SIM_NETLIST_OPTIONS) +period_ns=$(SIM_PERIOD_NS) \
  $(SIM_CELLS) $(SIM_MACROS) $(SLICE_NETLIST) $(TOP_NETLIST) $(TAP_START) --top ipp_tap_start

# A pending table write through an APB reset and a core reset, in random
# iterations drawn from ABORT_SEED
ABORT_SEED ?= 1
ABORT_TB = tests/sim/apb_reset_abort/ipp_apb_reset_abort_tb.sv
ABORT_RUN = $(ABORT_TB) --top ipp_apb_reset_abort_tb +seed=$(ABORT_SEED)

# The same bench's power-up run, RTL only: the slave's write request and its
# own-write flag forced high at power-up, then the bring-up of the integration
# notes, in five iterations
POWERUP_RUN = -DRTL_PEEK $(ABORT_RUN) +powerup +iterations=5

# The MBIST start flag and the instruction register loaded on the falling
# tck edge, with tck then stopped
TAP_UPDATE_TB = tests/sim/tap_update/ipp_tap_update_tb.sv
TAP_UPDATE_RUN = $(TAP_UPDATE_TB) --top ipp_tap_update_tb

.PHONY: sim-mends sim-apb-reset-abort sim-apb-reset-abort-before sim-apb-reset-abort-netlist \
  sim-apb-reset-abort-powerup sim-apb-reset-abort-powerup-before sim-apb-reset-abort-powerup-short \
  sim-tap-update sim-tap-update-before sim-tap-update-netlist

sim-mends: sim-apb-reset-abort sim-apb-reset-abort-before sim-apb-reset-abort-powerup \
  sim-apb-reset-abort-powerup-before sim-apb-reset-abort-powerup-short sim-tap-update sim-tap-update-before

sim-apb-reset-abort: mends-sources
	$(call sim_judge,$(call mends_rtl_run,$(MENDS_SOURCES)) $(ABORT_RUN),$(MENDS_SIM_BUILD)/apb_reset_abort.log,ABORT PASS)

sim-apb-reset-abort-before: srcfirst-sources
	$(call sim_refuse,$(call mends_rtl_run,$(MENDS_BEFORE_SOURCES)) \
	  $(ABORT_RUN),$(MENDS_SIM_BUILD)/apb_reset_abort_before.log)

sim-apb-reset-abort-netlist: $(SIM_CELLS)
	$(call sim_judge,$(call mends_netlist_run,ipp_apb_reset_abort_tb) \
	  $(ABORT_RUN),$(MENDS_SIM_BUILD)/apb_reset_abort_netlist.log,ABORT PASS)

sim-apb-reset-abort-powerup: mends-sources
	$(call sim_judge,$(call mends_rtl_run,$(MENDS_SOURCES)) \
	  $(POWERUP_RUN),$(MENDS_SIM_BUILD)/apb_reset_abort_powerup.log,POWERUP PASS)

# Release 1.2 clears the own-write flag at every APB reset, so its RTL must
# pass the power-up run as well and is judged, not refused
sim-apb-reset-abort-powerup-before: srcfirst-sources
	$(call sim_judge,$(call mends_rtl_run,$(MENDS_BEFORE_SOURCES)) \
	  $(POWERUP_RUN),$(MENDS_SIM_BUILD)/apb_reset_abort_powerup_before.log,POWERUP PASS)

# The bad input: apb_presetn released one pclk cycle after rst_n is first
# sampled low, short of the bring-up's eight, which must read the aborted flag
sim-apb-reset-abort-powerup-short: mends-sources
	$(call sim_refuse,$(call mends_rtl_run,$(MENDS_SOURCES)) \
	  $(POWERUP_RUN) +release_pclk=1,$(MENDS_SIM_BUILD)/apb_reset_abort_powerup_short.log)

sim-tap-update: mends-sources
	$(call sim_judge,-DRTL_PEEK $(call mends_rtl_run,$(MENDS_SOURCES)) \
	  $(TAP_UPDATE_RUN),$(MENDS_SIM_BUILD)/tap_update.log,TAP UPDATE PASS)

sim-tap-update-before: srcfirst-sources
	$(call sim_refuse,-DRTL_PEEK $(call mends_rtl_run,$(MENDS_BEFORE_SOURCES)) \
	  $(TAP_UPDATE_RUN),$(MENDS_SIM_BUILD)/tap_update_before.log)

sim-tap-update-netlist: $(SIM_CELLS)
	$(call sim_judge,$(call mends_netlist_run,ipp_tap_update_tb) \
	  $(TAP_UPDATE_RUN),$(MENDS_SIM_BUILD)/tap_update_netlist.log,TAP UPDATE PASS)
