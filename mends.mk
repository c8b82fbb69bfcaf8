# Release 1.2's sources with the mends of the APB slave and the TAP
#
# eco/mends.patch goes on top of release 1.2's two patches, in a copy of its
# own. It changes two files of the top and none of the slice, so the slices
# of releases 2.0 and 2.1 keep release 1.2's sources and only their tops
# read this copy.

.PHONY: mends-sources

MD_PATCHES = $(SF_PATCHES) eco/mends.patch
MD_STAMPS = $(MD_DIR)/stamps

$(MD_STAMPS)/sources.sha: FORCE
	@$(STAMP) $@ --files $(MD_PATCHES) scripts/eco_sources.py scripts/eco_stack_sources.py $(ECO_COPIED)

$(MD_DIR)/designs/ipp_slice.json $(MD_DIR)/design.json &: $(MD_STAMPS)/sources.sha
	python3 scripts/eco_stack_sources.py $(addprefix --patch ,$(MD_PATCHES)) --out $(MD_DIR)

mends-sources: $(MD_DIR)/designs/ipp_slice.json
