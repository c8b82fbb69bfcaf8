# Tool set

# Synthesis reads the settings that the Makefile exports (SYNTH_*)
SYNTH_EXE = gatesyn
synth_run = $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl

# Place and route: the stock flow runs on this binary in place of OpenROAD,
# and the layout scripts reach its own commands through these hooks
PNR_EXE = /usr/local/bin/laypnr
export PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl

# Simulation
SIM_EXE = poppy

# Equivalence: $(1) level, $(2) netlist, $(3) folder (no symbolic link on
# its path), $(4) RTL files, $(5) Liberty files, $(6) synthesis stages,
# $(7) parameters as NAME=VALUE, $(8) every clock. The check refuses inputs
# in its working folder, so they go one folder below it. Only exit 0
# passes. With several clocks the control rule is off, so glitches and
# crossings are left to the crossing checks.
EQUIV_EXE = eqcheck
EQUIV_BUDGET_S = 1200
define equiv_run
	@echo "equiv: $(2) against the RTL of $(1) in $(3)"
	@rm -rf $(3) && mkdir -p $(3)/in/lib
	@for lib in $(5); do name=$$(basename $$lib .gz); case $$lib in *.gz) gzip -dc $$lib > $(3)/in/lib/$$name ;; *) cp $$lib $(3)/in/lib/$$name ;; esac; done
	@$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach parameter,$(7),-G $(parameter)) \
	  --remove-port scan_out --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	@python3 scripts/drop_port.py $(2) scan_out $(3)/in/net.v
	@cp -r $(6) $(3)/in/stages
	@libs=$$(cd $(3) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -); \
	  clocks=$$(echo $(8) | tr ' ' '\n' | sed "s/.*/'&'/" | paste -sd, -); \
	  sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$$libs|" -e "s|@CLOCKS@|$$clocks|" -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	  tools/equiv_job.yaml > $(3)/job.yaml
	@if [ $(words $(8)) -gt 1 ]; then echo "control_rule: off" >> $(3)/job.yaml; fi
	@cd $(3) && $(EQUIV_EXE) --config job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; exit $$status
endef

# Versions, for tools/README.rst
tool_versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version
