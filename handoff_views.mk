# Hand-off views of both levels

.PHONY: handoff handoff-check handoff-check-cases

HANDOFF_DIR ?= build/handoff
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_LEVELS = ipp_slice ipp_top
HANDOFF_MODES = func shift capture mbist
HANDOFF_CORNERS = $(foreach corner,$(VIEW_CORNERS),$(firstword $(subst :, ,$(corner))))

# Layouts of record. They are named by absolute path, which no rule of the
# Makefile matches, so the hand-off reads them and never rebuilds a stage.
HANDOFF_LAYOUT_ipp_slice ?= $(CURDIR)/build/ipp_slice/final
HANDOFF_LAYOUT_ipp_top ?= $(CURDIR)/build/ipp_top/eco
HANDOFF_RESULTS_ipp_slice ?= $(CURDIR)/build/ipp_slice/orfs/results/asap7/ipp_slice/base
HANDOFF_RESULTS_ipp_top ?= $(CURDIR)/build/ipp_top/orfs/results/asap7/ipp_top/eco

# Files taken as the flow wrote them; the slice's block views come from its views target
HANDOFF_COPIES_ipp_slice = .gds .def .v .spef .lef $(HANDOFF_CORNERS:%=_%.lib)
HANDOFF_COPIES_ipp_top = .gds .def .v .spef

# Sessions run in the level's own flow variant and log outside the layouts of record
HANDOFF_ORFS_ipp_slice ?= $(ORFS)
HANDOFF_ORFS_ipp_top ?= $(ORFS_ECO)
HANDOFF_LOGS = $(abspath $(HANDOFF_DIR))/logs/$(LEVEL)
HANDOFF_RUN = $(HANDOFF_ORFS_$(LEVEL)) LOG_DIR=$(HANDOFF_LOGS) OBJECTS_DIR=$(HANDOFF_LOGS)/objects \
  REPORTS_DIR=$(HANDOFF_LOGS)/reports run

# Stop at a view older than its DEF, which an earlier layout left, because
# the flow writes every view after the DEF: $(1) view, $(2) DEF
handoff_fresh = if [ $(1) -ot $(2) ]; then echo "handoff: FAIL $(1) is older than $(2)"; exit 1; fi

# Copies, database and mode constraints of one level: $(1) level
define handoff_level
$(HANDOFF_DIR)/$(1)/%: override LEVEL = $(1)

$(HANDOFF_COPIES_$(1):%=$(HANDOFF_DIR)/$(1)/$(1)%): $(HANDOFF_DIR)/$(1)/%: $(HANDOFF_LAYOUT_$(1))/% $(HANDOFF_LAYOUT_$(1))/$(1).def
	@$$(call handoff_fresh,$$<,$(HANDOFF_LAYOUT_$(1))/$(1).def)
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).odb: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_LAYOUT_$(1))/$(1).def
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_CONSTRAINTS)/$(1)/%.sdc $(wildcard $(HANDOFF_CONSTRAINTS)/$(1)/*.tcl) flow/write_mode_sdc.tcl \
  $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_LAYOUT_$(1))/$(1).def
	mkdir -p $$(@D)
	$$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_mode_sdc.tcl RUN_LOG_NAME_STEM=mode_$$* CORNER=WC CORNERS= \
	  MODE=$$* MODE_SDC=$(CURDIR)/$$< MODE_OUT=$$(abspath $$@) > /dev/null || { tail -20 $$(HANDOFF_LOGS)/mode_$$*.log; exit 1; }
	grep '^views:' $$(HANDOFF_LOGS)/mode_$$*.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The top's abstract and a Liberty view for each corner, written as the
# slice's are, one corner a session. Each session reads the slice's view of
# the same corner, so the top's arcs time through the slices.
HANDOFF_TOP_VIEWS = $(HANDOFF_DIR)/ipp_top/ipp_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ipp_top/ipp_top_%.lib)
$(HANDOFF_TOP_VIEWS) &: flow/write_block_views.tcl $(HANDOFF_CONSTRAINTS)/ipp_top/flow.sdc $(wildcard $(HANDOFF_CONSTRAINTS)/ipp_top/*.tcl) \
  $(HANDOFF_RESULTS_ipp_top)/6_final.odb $(HANDOFF_LAYOUT_ipp_top)/ipp_top.def $(HANDOFF_CORNERS:%=$(HANDOFF_LAYOUT_ipp_slice)/ipp_slice_%.lib)
	mkdir -p $(@D)
	lef=$(abspath $(@D))/ipp_top.lef; \
	for corner in $(VIEW_CORNERS); do \
	  name=$${corner%%:*}; \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_block_views.tcl RUN_LOG_NAME_STEM=block_views_$$name \
	    CORNER=$${corner##*:} CORNERS= ADDITIONAL_LIBS=$(HANDOFF_LAYOUT_ipp_slice)/ipp_slice_$$name.lib \
	    VIEW_CORNER=$$name VIEW_SDC=$(abspath $(HANDOFF_CONSTRAINTS)/ipp_top/flow.sdc) VIEW_LEF=$$lef VIEW_OUT=$(abspath $(@D))/ipp_top_$$name.lib \
	    > /dev/null || { tail -20 $(HANDOFF_LOGS)/block_views_$$name.log; exit 1; }; \
	  grep '^views:' $(HANDOFF_LOGS)/block_views_$$name.log; lef=; \
	done

# Every file with its size in bytes and its SHA-256. HANDOFF_EXTRA may add
# files that other targets wrote into the folder beforehand.
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(foreach view,.gds .def .odb .v .spef .lef $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_MODES:%=_%.sdc),$(HANDOFF_DIR)/$(level)/$(level)$(view)))
HANDOFF_EXTRA ?=
HANDOFF_GENERATOR ?= make handoff (handoff_views.mk)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_EXTRA)
	(echo "# generated-by: $(HANDOFF_GENERATOR)"; \
	  cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES) $(HANDOFF_EXTRA)); do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; done) > $@.new
	mv $@.new $@
	cat $@

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Read every Liberty view back, and hold each abstract and Liberty view to
# the die and ports of the layout it came from
HANDOFF_CHECK = $(HANDOFF_DIR)/logs/check
handoff-check: $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	CHECK_LIBS="$(filter %.lib,$(HANDOFF_FILES))" CHECK_PINS_DIR=$(HANDOFF_CHECK) \
	  $(PNR_EXE) -exit -no_init flow/check_liberty.tcl > $(HANDOFF_CHECK)/liberty.log 2>&1 || status=1; \
	grep '^views:' $(HANDOFF_CHECK)/liberty.log || { tail -20 $(HANDOFF_CHECK)/liberty.log; status=1; }; \
	for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/check_views.py $(HANDOFF_DIR)/$$level/$$level.def --lef $(HANDOFF_DIR)/$$level/$$level.lef --macro $$level \
	    --pins $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$${level}_$(corner).pins) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL"; exit 1; fi; \
	echo "handoff: PASS"

# Each bad case must fail on its figure (status 1)
handoff-check-cases:
	@status=0; mkdir -p $(HANDOFF_CHECK); \
	echo "checks: flow/check_liberty.tcl on $(CHECK_CASES)/views_truncated.lib"; \
	CHECK_LIBS=$(CHECK_CASES)/views_truncated.lib CHECK_PINS_DIR=$(HANDOFF_CHECK) $(PNR_EXE) -exit -no_init flow/check_liberty.tcl \
	  > $(HANDOFF_CHECK)/case.log 2>&1; code=$$?; grep '^views:' $(HANDOFF_CHECK)/case.log; \
	test $$code -eq 1 || { echo "handoff: the case above did not fail"; status=1; }; \
	$(call check_case,python3 scripts/check_views.py $(CHECK_CASES)/views_block.def --lef $(CHECK_CASES)/views_short.lef --macro views_block) \
	stale=$(HANDOFF_CHECK)/stale; mkdir -p $$stale; touch -d '1 hour ago' $$stale/views_block.lib; touch $$stale/views_block.def; \
	echo "checks: a view older than its DEF"; \
	($(call handoff_fresh,$$stale/views_block.lib,$$stale/views_block.def)); \
	test $$? -eq 1 || { echo "handoff: the case above did not fail"; status=1; }; \
	exit $$status
