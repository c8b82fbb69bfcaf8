# Release 1.2 checks: open cell inputs and used spares

.PHONY: check-inputs check-inputs-cases spare-list-cases

INPUTS_NETLIST ?= build/ipp_slice_srcfirst/final/ipp_slice.v
INPUTS_OUT ?= build/checks-srcfirst
INPUTS_CASES = tests/cases/checks
INPUTS_OPTIONS = --lib $(SLOW_LIBS) --lef $(LEFS)
check_inputs = python3 scripts/check_inputs.py $(1) $(or $(2),$(INPUTS_OPTIONS))

# Every input pin of every cell on a driven net
check-inputs:
	$(call check_inputs,$(INPUTS_NETLIST))

# The fixtures hold RVT cells alone, so their cases read only the RVT
# libraries, which saves most of the Liberty reading
INPUTS_RVT_LIBS = $(foreach lib,$(SLOW_CELL_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib)))
INPUTS_CASE_OPTIONS = --lib $(INPUTS_RVT_LIBS) --lef $(LEFS)

# Run a case into its log, show the log without the Liberty file lines, and
# hold it to its status and to the exact set of instances or pins it faults:
# $(1) case, $(2) status, $(3) faults, $(4) command
INPUTS_LOGS = $(INPUTS_OUT)/cases
case_faults = sed -n "s/^[a-z_]*: \([^ ]*\) ([A-Za-z0-9_]*) .*/\1/p" $(1) | sort | tr '\n' ' ' | sed 's/ $$//'
run_case = echo "cases: $(1), expecting status $(2)$(if $(3), and faults $(3))"; \
	$(4) > $(INPUTS_LOGS)/$(1).log 2>&1; code=$$?; grep -v ': [0-9]* cells$$' $(INPUTS_LOGS)/$(1).log; \
	faults="$$($(call case_faults,$(INPUTS_LOGS)/$(1).log))"; \
	if [ $$code -ne $(2) ] || [ "$$faults" != "$(3)" ]; then \
	  echo "cases: FAIL, $(1) ended with status $$code and faults '$$faults'"; status=1; fi;

# Planted cases derived from the fixtures and from release 1.1's slice: a
# master that no library holds, a line that is not structural Verilog, a
# missing netlist, and the slice with one input of a spare AO21 left as an
# empty connection. The good fixture also runs with its tap and filler
# named by --physical instead of the LEF, and with neither, which fails.
INPUTS_BASE_NETLIST ?= build/ipp_slice_srcmac/final/ipp_slice.v
INPUTS_UNKNOWN = $(INPUTS_LOGS)/inputs_unknown.v
INPUTS_UNREAD = $(INPUTS_LOGS)/inputs_unread.v
INPUTS_PLANTED = $(INPUTS_LOGS)/ipp_slice_open.v
INPUTS_LISTED_OPTIONS = --lib $(INPUTS_RVT_LIBS) --physical 'TAPCELL_*' 'FILLER*'
inputs_case = $(call run_case,$(1),$(2),$(3),$(call check_inputs,$(4),$(or $(5),$(INPUTS_CASE_OPTIONS))))

check-inputs-cases:
	@status=0; mkdir -p $(INPUTS_LOGS); \
	sed 's/^ INVx1_ASAP7_75t_R g1 / INVx1_ASAP7_75t_Q g1 /' $(INPUTS_CASES)/inputs_ok.v > $(INPUTS_UNKNOWN); \
	sed 's/^ assign n3 = n2;/ always @(posedge clk) ;/' $(INPUTS_CASES)/inputs_ok.v > $(INPUTS_UNREAD); \
	sed 's/spare_00_ao21 (\.A1(spare_00),/spare_00_ao21 (.A1(),/' $(INPUTS_BASE_NETLIST) > $(INPUTS_PLANTED) || status=1; \
	$(call inputs_case,inputs_ok,0,,$(INPUTS_CASES)/inputs_ok.v) \
	$(call inputs_case,inputs_ok_listed,0,,$(INPUTS_CASES)/inputs_ok.v,$(INPUTS_LISTED_OPTIONS)) \
	$(call inputs_case,inputs_open,1,g0/B spare_00_ao21/B,$(INPUTS_CASES)/inputs_open.v) \
	$(call inputs_case,inputs_unlisted,1,fill_0 tap_0,$(INPUTS_CASES)/inputs_ok.v,--lib $(INPUTS_RVT_LIBS)) \
	$(call inputs_case,inputs_unknown,1,g1 spare_00_ao21/A1,$(INPUTS_UNKNOWN)) \
	$(call inputs_case,inputs_unread,2,,$(INPUTS_UNREAD)) \
	$(call inputs_case,inputs_missing,2,,$(INPUTS_LOGS)/no_such_netlist.v) \
	$(call inputs_case,ipp_slice_open,1,spare_00_ao21/A1,$(INPUTS_PLANTED),$(INPUTS_OPTIONS)) \
	if [ $$status -ne 0 ]; then echo "cases: FAIL, the open input check"; exit 1; fi; \
	echo "cases: PASS, the open input check"

# The spare list with used spares marked. The fixture has exactly one used
# spare. Taking its B off the tie leaves a used spare with an input on no
# net. Release 1.1's slice has every spare free.
SPARES_LEFS = $(filter %_1x_220121a.lef,$(LEFS))
SPARES_USED_EXPECTED = spare_00_nand2_0
SPARES_OPEN = $(INPUTS_LOGS)/spares_open.def
SPARES_BASE_DEF ?= build/ipp_slice_srcmac/final/ipp_slice.def
spare_list_used = python3 scripts/spare_list.py $(1) -o $(INPUTS_LOGS)/$(2).txt --used --lef $(SPARES_LEFS)
used_spares = awk 'NR > 1 && $$NF == "used" {print $$1}' $(INPUTS_LOGS)/$(1).txt | tr '\n' ' ' | sed 's/ $$//'

spare-list-cases:
	@status=0; mkdir -p $(INPUTS_LOGS); \
	sed 's/( spare_00_nand2_0 B ) //' $(INPUTS_CASES)/spares_used.def > $(SPARES_OPEN); \
	$(call run_case,spares_used,0,,$(call spare_list_used,$(INPUTS_CASES)/spares_used.def,spares_used)) \
	used="$$($(call used_spares,spares_used))"; echo "cases: used in spares_used.def: $$used"; \
	test "$$used" = "$(SPARES_USED_EXPECTED)" || \
	  { echo "cases: FAIL, used spares '$$used', not $(SPARES_USED_EXPECTED)"; status=1; }; \
	$(call run_case,spares_open,1,,$(call spare_list_used,$(SPARES_OPEN),spares_open)) \
	grep -q "FAIL, 1 input of used spares on no net: spare_00_nand2_0/B$$" $(INPUTS_LOGS)/spares_open.log || \
	  { echo "cases: FAIL, spares_open does not name spare_00_nand2_0/B"; status=1; }; \
	$(call run_case,spares_release_1.1,0,,$(call spare_list_used,$(SPARES_BASE_DEF),spares_release_1.1)) \
	used="$$($(call used_spares,spares_release_1.1))"; \
	free=$$(awk 'NR > 1 && $$NF == "free"' $(INPUTS_LOGS)/spares_release_1.1.txt | wc -l); \
	echo "cases: release 1.1's slice: $$free free, used '$$used'"; \
	test -z "$$used" && test $$free -eq 150 || \
	  { echo "cases: FAIL, release 1.1's slice is not 150 free spares"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "cases: FAIL, the spare list"; exit 1; fi; \
	echo "cases: PASS, the spare list"
