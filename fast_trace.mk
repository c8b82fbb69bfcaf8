# Port budgets of release 2.0, traced stage by stage against sign-off

.PHONY: trace-port-budget

PB_OUT = build/trace-port-budget
PB_THREADS = 4
PB_SLICE = build/ipp_slice_compact/orfs/results/asap7/ipp_slice/base
PB_TOP = build/ipp_top_compact/orfs/results/asap7/ipp_top
PB_SIGNOFF_SLICE = build/signoff/ipp_slice_compact
PB_SIGNOFF_TOP = build/signoff/ipp_top_compact
PB_SLICE_VIEWS = build/ipp_slice_compact/final
PB_RCX = $(PLATFORM_DIR)/rcx_patterns.rules

# The release's files that the sessions read, which must not change
PB_READ = $(addprefix $(PB_SLICE)/,4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 6_final.odb 6_final.sdc) \
  $(addprefix $(PB_TOP)/,base/4_cts.odb base/4_cts.sdc base/5_1_grt.odb base/5_1_grt.sdc eco/6_final.odb eco/6_final.sdc) \
  $(PB_SLICE_VIEWS)/ipp_slice_slow.lib $(PB_SLICE_VIEWS)/ipp_slice_fast.lib \
  $(foreach level,$(PB_SIGNOFF_SLICE) $(PB_SIGNOFF_TOP),$(level)/layout/final.odb $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)

# Each level's wires, hardened blocks, traced ports and named pins
PB_WIRE_RC_ipp_slice = flow/ipp_slice/wire_rc.tcl
PB_WIRE_RC_ipp_top = flow/ipp_top/wire_rc.tcl
PB_BLOCKS_ipp_top = slow $(PB_SLICE_VIEWS)/ipp_slice_slow.lib fast $(PB_SLICE_VIEWS)/ipp_slice_fast.lib
PB_PORTS_ipp_slice = dec_data[9] dec_data[58] dec_valid dsc_ready dsc_data[11] dsc_valid dec_ready
PB_PORTS_ipp_top = dec_data[185] dsc_ready[7] scan_out[5] dsc_data[578] dec_ready[3]
PB_PINS_ipp_slice = u_arbiter.tag[6]$$_DFF_P_/CLK u_recirculation.g_slot[3].stored[12]$$_DFF_P_/CLK
PB_PINS_ipp_top = g_lane[2].u_skid.spare_data[17]$$_DFF_P_/CLK u_spine.command_second[0]$$_DFF_P_/CLK u_spine.write_word_second[52]$$_DFF_P_/CLK
PB_GROUPS_ipp_slice = outputs {dec_data[*] dec_valid dsc_ready} inputs {dsc_data[*] dsc_valid dec_ready}
PB_GROUPS_ipp_top = outputs {dec_data[*] dec_valid[*] dsc_ready[*]} inputs {dsc_data[*] dsc_valid[*] dec_ready[*]}

# One session: $(1) level, $(2) label, $(3) database, $(4) constraints,
# $(5) tree flag, $(6) corners, $(7) wires, $(8) SPEF files by corner,
# $(9) executable, $(10) 1 to take the macros' clock pins off, $(11) hook,
# $(12) 1 where a hook has moved the budgets
define pb_case
	PLATFORM_DIR=$(PLATFORM_DIR) TRACE_LABEL=$(2) TRACE_OUT=$(PB_OUT)/$(1)/$(2).txt TRACE_DB=$(3) \
	  TRACE_SDC=$(abspath $(4)) TRACE_TREE=$(5) TRACE_CORNERS='$(6)' TRACE_WIRES=$(7) TRACE_SPEF='$(8)' \
	  TRACE_DETACH=$(or $(10),0) TRACE_HOOK='$(11)' TRACE_COUNTED=$(if $(12),0,1) TRACE_RCX=$(PB_RCX) TRACE_WIRE_RC=$(PB_WIRE_RC_$(1)) \
	  TRACE_BLOCK_LIBS='$(PB_BLOCKS_$(1))' TRACE_ROOT=$(CURDIR) TRACE_HELPER=/opt/signoff/sdc.tcl TRACE_CLOCK=clk \
	  TRACE_PORTS='$(PB_PORTS_$(1))' TRACE_PINS='$(PB_PINS_$(1))' TRACE_GROUPS='$(PB_GROUPS_$(1))' \
	  $(9) -exit -threads $(PB_THREADS) flow/fast/trace_port_budget.tcl > $(PB_OUT)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(PB_OUT)/$(1)/$(2).log; exit 1; }
	grep '^trace: $(2): reference' $(PB_OUT)/$(1)/$(2).log
	grep -P '^path\t[^\t]+\t(slow\tmax|fast\tmin)\t' $(PB_OUT)/$(1)/$(2).txt | head -4

endef

# The flow's own view at each stage, the choice that the tree hook made
# and how it moves with corners, macros and wires, then sign-off's timer
# on its own database
trace-port-budget:
	mkdir -p $(PB_OUT)/ipp_slice $(PB_OUT)/ipp_top
	sha256sum $(PB_READ) > $(PB_OUT)/read-before.sha256
	$(call pb_case,ipp_slice,cts-choice,$(PB_SLICE)/4_cts.odb,constraints/ipp_slice/flow.sdc,1,slow fast,placement,,$(PNR_EXE))
	$(call pb_case,ipp_slice,cts-choice-detached,$(PB_SLICE)/4_cts.odb,constraints/ipp_slice/flow.sdc,1,slow fast,placement,,$(PNR_EXE),1)
	$(call pb_case,ipp_slice,cts-choice-slow,$(PB_SLICE)/4_cts.odb,constraints/ipp_slice/flow.sdc,1,slow,placement,,$(PNR_EXE))
	$(call pb_case,ipp_slice,cts-flow,$(PB_SLICE)/4_cts.odb,$(PB_SLICE)/4_cts.sdc,0,slow fast,placement,,$(PNR_EXE))
	$(call pb_case,ipp_slice,grt-flow,$(PB_SLICE)/5_1_grt.odb,$(PB_SLICE)/5_1_grt.sdc,0,slow fast,global_routing,,$(PNR_EXE))
	$(call pb_case,ipp_slice,final-flow,$(PB_SLICE)/6_final.odb,$(PB_SLICE)/6_final.sdc,0,slow fast,extract,,$(PNR_EXE))
	$(call pb_case,ipp_slice,final-choice,$(PB_SLICE)/6_final.odb,constraints/ipp_slice/flow.sdc,1,slow fast,extract,,$(PNR_EXE))
	$(call pb_case,ipp_slice,final-choice-slow,$(PB_SLICE)/6_final.odb,constraints/ipp_slice/func.sdc,1,slow,extract,,$(PNR_EXE))
	$(call pb_case,ipp_slice,final-flow-signoff-wires,$(PB_SLICE)/6_final.odb,$(PB_SLICE)/6_final.sdc,0,slow,spef,$(PB_SIGNOFF_SLICE)/parasitics/SS.spef,$(PNR_EXE))
	$(call pb_case,ipp_slice,final-signoff-wires-slow,$(PB_SLICE)/6_final.odb,constraints/ipp_slice/func.sdc,1,slow,spef,$(PB_SIGNOFF_SLICE)/parasitics/SS.spef,$(PNR_EXE))
	$(call pb_case,ipp_slice,final-signoff-wires-fast,$(PB_SLICE)/6_final.odb,constraints/ipp_slice/func.sdc,1,fast,spef,$(PB_SIGNOFF_SLICE)/parasitics/FF.spef,$(PNR_EXE))
	$(call pb_case,ipp_slice,signoff-slow,$(PB_SIGNOFF_SLICE)/layout/final.odb,constraints/ipp_slice/func.sdc,1,slow,spef,$(PB_SIGNOFF_SLICE)/parasitics/SS.spef,openroad -no_splash -no_init)
	$(call pb_case,ipp_slice,signoff-fast,$(PB_SIGNOFF_SLICE)/layout/final.odb,constraints/ipp_slice/func.sdc,1,fast,spef,$(PB_SIGNOFF_SLICE)/parasitics/FF.spef,openroad -no_splash -no_init)
	$(call pb_case,ipp_top,cts-flow,$(PB_TOP)/base/4_cts.odb,$(PB_TOP)/base/4_cts.sdc,0,slow fast,placement,,$(PNR_EXE))
	$(call pb_case,ipp_top,grt-flow,$(PB_TOP)/base/5_1_grt.odb,$(PB_TOP)/base/5_1_grt.sdc,0,slow fast,global_routing,,$(PNR_EXE))
	$(call pb_case,ipp_top,grt-choice,$(PB_TOP)/base/5_1_grt.odb,constraints/ipp_top/flow.sdc,1,slow fast,global_routing,,$(PNR_EXE))
	$(call pb_case,ipp_top,final-flow,$(PB_TOP)/eco/6_final.odb,$(PB_TOP)/eco/6_final.sdc,0,slow fast,extract,,$(PNR_EXE))
	$(call pb_case,ipp_top,final-flow-signoff-wires,$(PB_TOP)/eco/6_final.odb,$(PB_TOP)/eco/6_final.sdc,0,slow,spef,$(PB_SIGNOFF_TOP)/parasitics/SS.spef,$(PNR_EXE))
	$(call pb_case,ipp_top,final-signoff-wires-slow,$(PB_TOP)/eco/6_final.odb,constraints/ipp_top/func.sdc,1,slow,spef,$(PB_SIGNOFF_TOP)/parasitics/SS.spef,$(PNR_EXE))
	$(call pb_case,ipp_top,signoff-slow,$(PB_SIGNOFF_TOP)/layout/final.odb,constraints/ipp_top/func.sdc,1,slow,spef,$(PB_SIGNOFF_TOP)/parasitics/SS.spef,openroad -no_splash -no_init)
	$(call pb_case,ipp_top,signoff-fast,$(PB_SIGNOFF_TOP)/layout/final.odb,constraints/ipp_top/func.sdc,1,fast,spef,$(PB_SIGNOFF_TOP)/parasitics/FF.spef,openroad -no_splash -no_init)

	@# Move the budgets by the proposed hook on a copy of each tree database,
	@# then carry them to a copy of the final one as the stages carry them
	rm -rf $(PB_OUT)/copy && mkdir -p $(PB_OUT)/copy/ipp_slice $(PB_OUT)/copy/ipp_top
	cp $(PB_SLICE)/4_cts.odb $(PB_SLICE)/4_cts.sdc $(PB_SLICE)/6_final.odb $(PB_OUT)/copy/ipp_slice/
	cp $(PB_TOP)/base/4_cts.odb $(PB_TOP)/base/4_cts.sdc $(PB_TOP)/eco/6_final.odb $(PB_OUT)/copy/ipp_top/
	$(call pb_case,ipp_slice,moved-cts,$(PB_OUT)/copy/ipp_slice/4_cts.odb,$(PB_OUT)/copy/ipp_slice/4_cts.sdc,0,slow fast,placement,,$(PNR_EXE),,flow/fast/cts_port_budget.tcl,1)
	$(call pb_case,ipp_slice,moved-final,$(PB_OUT)/copy/ipp_slice/6_final.odb,$(PB_OUT)/ipp_slice/moved-cts.txt.sdc,0,slow fast,extract,,$(PNR_EXE),,,1)
	$(call pb_case,ipp_top,moved-cts,$(PB_OUT)/copy/ipp_top/4_cts.odb,$(PB_OUT)/copy/ipp_top/4_cts.sdc,0,slow fast,placement,,$(PNR_EXE),,flow/fast/cts_port_budget.tcl,1)
	$(call pb_case,ipp_top,moved-final,$(PB_OUT)/copy/ipp_top/6_final.odb,$(PB_OUT)/ipp_top/moved-cts.txt.sdc,0,slow fast,extract,,$(PNR_EXE),,,1)
	sha256sum --strict --quiet -c $(PB_OUT)/read-before.sha256
	@echo "trace-port-budget: $(words $(PB_READ)) files read, none changed"
