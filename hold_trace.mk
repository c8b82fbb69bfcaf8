# Hold buffers of the release 1.1 top, traced to their paths, clocks and stages

.PHONY: hold-trace hold-trace-cases

HOLD_TRACE = build/hold-trace
HOLD_THREADS = 4
HOLD_RECORD = runs/hold-buffers-1.1.rst
HOLD_RELEASE = $(HOLD_TRACE)/release-1.1
HOLD_MODES = func capture mbist shift
HOLD_CORNERS = slow fast

# The tool runs out of object handles after about a thousand buffers, so each
# mode and corner is traced in parts
HOLD_PARTS = 5

# Stage databases of the 1.0 top, which release 1.1 took over with spares added
HOLD_STAGE_DIR = build/ipp_top/orfs/results/asap7/ipp_top
HOLD_STAGES = base/3_place base/4_cts base/5_1_grt base/5_2_route base/6_final eco/6_final

hold-trace:
	rm -rf $(HOLD_TRACE) && mkdir -p $(HOLD_RELEASE) $(HOLD_TRACE)/stages $(HOLD_TRACE)/timing $(HOLD_TRACE)/flat

	@# Copy release 1.1's views and hold them to its checksums, because other work may rebuild them
	test -f runs/release-1.1.sha256
	for file in $$(awk '{print $$2}' runs/release-1.1.sha256); do cp $$file $(HOLD_RELEASE)/ || exit 1; done
	sed 's|build/ipp_[a-z]*_srcmac/final/||' runs/release-1.1.sha256 | (cd $(HOLD_RELEASE) && sha256sum --strict -c)
	grep ' build/ipp_top/eco/' runs/release-1.0.sha256 | sha256sum --strict -c

	@# List the hold buffers of each stage database
	for stage in $(HOLD_STAGES); do \
	  label=$$(echo $$stage | sed 's|base/||; s|eco/6_final|eco|'); log=$(HOLD_TRACE)/stages/$$label.log; \
	  HOLD_DB=$(HOLD_STAGE_DIR)/$$stage.odb HOLD_STAGE=$$label HOLD_OUT=$(HOLD_TRACE)/stages/$$label.txt \
	    $(PNR_EXE) -exit -threads $(HOLD_THREADS) flow/srcfirst/hold_stages.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^hold: ' $$log; \
	done

	@# Trace the worst hold path through each buffer, flat across both levels
	for mode in $(HOLD_MODES); do for corner in $(HOLD_CORNERS); do for part in $$(seq 0 $$(($(HOLD_PARTS) - 1))); do \
	  name=$$mode.$$corner.$$part; log=$(HOLD_TRACE)/timing/$$name.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(HOLD_TRACE)/flat \
	    FLAT_TOP_DIR=$(HOLD_RELEASE) FLAT_SLICE_DIR=$(HOLD_RELEASE) HOLD_OUT=$(HOLD_TRACE)/timing/$$name.txt \
	    HOLD_PART=$$part HOLD_PARTS=$(HOLD_PARTS) \
	    $(PNR_EXE) -exit -threads $(HOLD_THREADS) flow/srcfirst/hold_buffers.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^hold: .* on a timed' $$log; \
	done; done; done

	@# Sort the buffers into classes and write the record
	python3 scripts/hold_classes.py --def $(HOLD_RELEASE)/ipp_top.def --netlist $(HOLD_RELEASE)/ipp_top.v \
	  --stages $(foreach stage,$(HOLD_STAGES),$(HOLD_TRACE)/stages/$(notdir $(subst eco/6_final,eco,$(stage))).txt) \
	  --eco-stage eco --eco-log build/ipp_top/eco/eco.log --timing $(HOLD_TRACE)/timing --modes $(HOLD_MODES) --corners $(HOLD_CORNERS) \
	  --table $(HOLD_TRACE)/hold_buffers.tsv --record $(HOLD_RECORD)

# The classifier must pass the good case and fail each bad one on its fault:
# $(1) case, $(2) status, $(3) text that its output must hold
HOLD_CASES = tests/cases/holdbuf
hold_case = echo "hold-trace-cases: $(1)"; \
  python3 scripts/hold_classes.py --def $(HOLD_CASES)/top.def --netlist $(HOLD_CASES)/top.v \
    --stages $(HOLD_CASES)/3_place.txt $(HOLD_CASES)/4_cts.txt $(HOLD_CASES)/eco.txt --eco-stage eco \
    --eco-log $(HOLD_CASES)/eco.log --timing $(HOLD_CASES)/$(1) --modes func shift --corners fast \
    --table $(HOLD_TRACE)/cases/$(1).tsv > $(HOLD_TRACE)/cases/$(1).log 2>&1; result=$$?; cat $(HOLD_TRACE)/cases/$(1).log; \
  if [ $$result -ne $(2) ] || ! grep -q '$(3)' $(HOLD_TRACE)/cases/$(1).log; then \
    echo "hold-trace-cases: $(1) gave status $$result, not $(2) with '$(3)'"; status=1; fi;

hold-trace-cases:
	@mkdir -p $(HOLD_TRACE)/cases
	@status=0; \
	$(call hold_case,good,0,4 buffers classified) \
	$(call hold_case,bad_line,1,cannot read) \
	$(call hold_case,bad_class,1,cannot classify) \
	if [ $$status -ne 0 ]; then echo "hold-trace-cases: FAIL"; exit 1; fi; \
	echo "hold-trace-cases: PASS"
