# Hand-off files that the Makefile does not build with the layouts

.PHONY: scan-description spine-pins handoff-cases

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= build/ipp_top/eco
HANDOFF_SLICE ?= build/ipp_slice/final
HANDOFF_SCAN = $(HANDOFF_DIR)/ipp_top.scan
HANDOFF_SPINE = $(HANDOFF_DIR)/spine_pins.txt
HANDOFF_CASES = tests/cases/handoff
HANDOFF_SCAN_CONSTRAINTS ?= constraints/ipp_top

# Both read the layouts of record as they stand and name no layout file as a
# prerequisite, so that asking for them never starts a layout stage
scan-description:
	python3 scripts/scan_description.py $(HANDOFF_TOP)/ipp_top.v $(HANDOFF_SLICE)/ipp_slice.v -o $(HANDOFF_SCAN) \
	  --constraints $(HANDOFF_SCAN_CONSTRAINTS)

spine-pins:
	python3 scripts/spine_pins.py --lef $(HANDOFF_SLICE)/ipp_slice.lef --def $(HANDOFF_TOP)/ipp_top.def \
	  --netlist $(HANDOFF_TOP)/ipp_top.v -o $(HANDOFF_SPINE)

# Tie the scan input of the slice's hundredth scan flop low; the description must then fail
HANDOFF_BROKEN = $(HANDOFF_DIR)/cases/ipp_slice_broken.v
handoff_broken = mkdir -p $(dir $(HANDOFF_BROKEN)); \
  awk '/^ *SDF[HL]x[0-9]*_ASAP7/ {count++; if (count == 100) armed = 1} \
    armed && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); armed = 0} {print}' \
    $(HANDOFF_SLICE)/ipp_slice.v > $(HANDOFF_BROKEN) && ! cmp -s $(HANDOFF_SLICE)/ipp_slice.v $(HANDOFF_BROKEN) \
  || { echo "handoff: no broken slice netlist"; status=1; };

# Each good case must pass and each bad case end with status 1, not 2 (an unreadable input)
handoff_case = echo "handoff: $(1) (must end $(2))"; $(1); test $$? -eq $(2) || { echo "handoff: the case above ended otherwise"; status=1; };

handoff-cases:
	@status=0; $(handoff_broken) \
	$(call handoff_case,python3 scripts/spine_pins.py --lef $(HANDOFF_CASES)/spine_slice.lef \
	  --def $(HANDOFF_CASES)/spine_top.def --netlist $(HANDOFF_CASES)/spine_top.v,0) \
	$(call handoff_case,python3 scripts/spine_pins.py --lef $(HANDOFF_CASES)/spine_slice_moved.lef \
	  --def $(HANDOFF_CASES)/spine_top.def --netlist $(HANDOFF_CASES)/spine_top.v,1) \
	$(call handoff_case,python3 scripts/scan_description.py $(HANDOFF_TOP)/ipp_top.v \
	  $(HANDOFF_BROKEN) -o $(HANDOFF_DIR)/cases/broken.scan,1) \
	if [ $$status -ne 0 ]; then echo "handoff-cases: FAIL"; exit 1; fi; \
	echo "handoff-cases: PASS"
