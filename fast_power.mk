# Power of the grade's workloads, and the combined drop with the heavier

.PHONY: power-fast power-fast-sessions ir-budget-fast power-fast-cases

PF_OUT = build/power-fast
PF_SIM = build/sim-power-fast
PF_THREADS = 4
PF_SLICE_DB = $(FT_SLICE)/orfs/results/asap7/ipp_slice/base/6_final.odb
PF_TOP_DB = $(FT_TOP)/orfs/results/asap7/ipp_top/eco/6_final.odb

# Cells of the typical corner in three flavours, and the macros, since
# sign-off's power takes the typical corner
PF_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Every layout file read, checksummed before the runs and checked after them
PF_INPUTS = $(addprefix $(FT_SLICE_DIR)/ipp_slice,.v .spef .sdc _typ.lib) $(PF_SLICE_DB) \
  $(addprefix $(FT_TOP_DIR)/ipp_top,.v .spef .sdc) $(PF_TOP_DB)

PF_SIM_SETTINGS = POWER_SIM_BUILD=$(PF_SIM) POWER_PERIOD_NS=$(FT_PERIOD_NS) POWER_SIM_THREADS=$(PF_THREADS) \
  POWER_BENCH_DIR=$(CP_SRC) POWER_SLICE_NETLIST=$(FT_SLICE_DIR)/ipp_slice.v POWER_TOP_NETLIST=$(FT_TOP_DIR)/ipp_top.v

# Power of level $(1) on workload $(2) from database $(3), with the
# constraints and parasitics of layout folder $(4), and the libraries $(5)
# and masters $(6) of its hardened blocks
define power_session
	@rm -f $(PF_OUT)/$(1)_$(2).*
	@echo "power: $(1) $(2): $(PF_OUT)/$(1)_$(2).log"
	@begin=$$(date +%s); \
	  POWER_LABEL="$(1) $(2)" POWER_OUT=$(PF_OUT)/$(1)_$(2) POWER_SAIF=$(PF_SIM)/$(1)_$(2).saif \
	  POWER_SCOPE=$$(awk '{print $$3}' $(PF_SIM)/$(1)_$(2).window) POWER_LIBS="$(PF_LIBS) $(5)" POWER_BLOCKS="$(6)" \
	  POWER_DB=$(3) POWER_SPEF=$(4)/$(1).spef POWER_SDC=$(4)/$(1).sdc \
	  $(PNR_EXE) -exit -threads $(PF_THREADS) flow/fast/workload_power.tcl > $(PF_OUT)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(PF_OUT)/$(1)_$(2).log; exit 1; }; \
	  grep -E '^power: [0-9]+ nets' $(PF_OUT)/$(1)_$(2).log | sed 's/^power: /  /'; \
	  echo "  $$(( $$(date +%s) - begin )) s"
endef

define pf_sessions
	@mkdir -p $(PF_OUT)
	$(call power_session,ipp_slice,workload,$(PF_SLICE_DB),$(FT_SLICE_DIR))
	$(call power_session,ipp_slice,routed64,$(PF_SLICE_DB),$(FT_SLICE_DIR))
	$(call power_session,ipp_slice,mbist,$(PF_SLICE_DB),$(FT_SLICE_DIR))
	$(call power_session,ipp_top,workload,$(PF_TOP_DB),$(FT_TOP_DIR),$(FT_SLICE_DIR)/ipp_slice_typ.lib,ipp_slice)
	$(call power_session,ipp_top,routed64,$(PF_TOP_DB),$(FT_TOP_DIR),$(FT_SLICE_DIR)/ipp_slice_typ.lib,ipp_slice)
	$(call power_session,ipp_top,mbist,$(PF_TOP_DB),$(FT_TOP_DIR),$(FT_SLICE_DIR)/ipp_slice_typ.lib,ipp_slice)
endef

# The sessions alone, on the activity already counted
power-fast-sessions:
	$(pf_sessions)

# Activity of each workload on the current final netlists, power on the
# current databases, and the ratios, on layouts that must not change meanwhile
power-fast: srcfirst-sources
	@$(call srcmac_inputs,$(PF_INPUTS))
	@mkdir -p $(PF_OUT)
	@rm -f $(PF_OUT)/power.json
	sha256sum $(PF_INPUTS) > $(PF_OUT)/inputs.sha256
	@begin=$$(date +%s); $(MAKE) --no-print-directory sim-power-activity $(PF_SIM_SETTINGS) || exit 1; \
	  echo "power: activity runs took $$(( $$(date +%s) - begin )) s"
	$(pf_sessions)
	python3 scripts/workload_power.py --power-dir $(PF_OUT) --activity-dir $(PF_SIM) --period-ns $(FT_PERIOD_NS) \
	  -o $(PF_OUT)/power.json
	@sha256sum --quiet -c $(PF_OUT)/inputs.sha256 || { echo "power: FAIL, the layouts changed during the run"; \
	  rm -f $(PF_OUT)/power.json; exit 1; }
	@du -sh $(PF_SIM) $(PF_OUT) | sed 's/^/power: disk /'

# The combined drop of the grade's sign-off reports at the heavier workload
PF_IR_TOP ?= $(FT_REPORT_TOP)
PF_IR_SLICE ?= $(FT_REPORT_SLICE)

ir-budget-fast:
	python3 scripts/check_ir_budget.py $(PF_IR_TOP) $(PF_IR_SLICE) --power $(PF_OUT)/power.json

# Bad cases: the drop check with ratios that break the budget, and with
# ratios below 1, which must not lower it, and the collector with a session's
# report taken away
PF_CASES = tests/cases/checks
PF_CASE_OUT = $(PF_OUT)/cases
pf_expect = echo "cases: $(2)"; $(2); result=$$?; \
  if [ $$result -eq $(1) ]; then echo "cases: status $$result as expected"; \
  else echo "cases: FAIL, status $$result where $(1) was expected"; status=1; fi;

power-fast-cases:
	@rm -rf $(PF_CASE_OUT) && mkdir -p $(PF_CASE_OUT)/missing
	@cp $(PF_OUT)/ipp_*.power.json $(PF_OUT)/ipp_*.blocks.json $(PF_OUT)/ipp_*.txt $(PF_CASE_OUT)/missing/
	@rm $(PF_CASE_OUT)/missing/ipp_top_mbist.power.json
	@status=0; \
	$(call pf_expect,0,python3 scripts/check_ir_budget.py $(PF_CASES)/ir_top.json $(PF_CASES)/ir_slice.json) \
	$(call pf_expect,1,python3 scripts/check_ir_budget.py $(PF_CASES)/ir_top.json $(PF_CASES)/ir_slice.json \
	  --power $(PF_CASES)/ir_power_heavy.json) \
	$(call pf_expect,1,python3 scripts/check_ir_budget.py $(PF_CASES)/ir_top_high.json $(PF_CASES)/ir_slice.json) \
	$(call pf_expect,1,python3 scripts/check_ir_budget.py $(PF_CASES)/ir_top_high.json $(PF_CASES)/ir_slice.json \
	  --power $(PF_CASES)/ir_power_light.json) \
	$(call pf_expect,1,python3 scripts/workload_power.py --power-dir $(PF_CASE_OUT)/missing --activity-dir $(PF_SIM) \
	  --period-ns $(FT_PERIOD_NS) -o $(PF_CASE_OUT)/missing/power.json) \
	exit $$status
