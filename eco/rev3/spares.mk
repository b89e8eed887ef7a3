# ===========================================================================
# spares.mk : used and free spares of revision 3
# ===========================================================================

REV3_PNR_DIR            ?= $(REV3_DIR)/pnr
REV3_SPARE_DEF          ?= $(REV3_PNR_DIR)/final.def
REV3_USED_SPARES        ?= $(REV3_PNR_DIR)/used_spares.txt
REV3_SPARE_BASE         ?= $(G175_SPARE_LIST)
REV3_FLOORPLAN_SETTINGS ?= $(SETTINGS) $(G175_SETTINGS)
REV3_REGIONS            ?= $(G175_PNR_DIR)/1_floorplan.regions
REV3_SPARE_LIST         ?= doc/spares_rev3.rst
REV3_SPARE_CASE         ?= $(REV3_DIR)/checks/spares_case

REV3_SPARE_CHECK = $(PYTHON) scripts/check_floorplan.py --settings $(REV3_FLOORPLAN_SETTINGS) \
                   --start none --base-spares $(REV3_SPARE_BASE)

.PHONY: rev3-check-floorplan rev3-check-floorplan-cases rev3-spare-list

# ---------------------------------------------------------------------------
# Floorplan check of the ECO's layout
# ---------------------------------------------------------------------------

# Utilization and region density judge the layout before placement, which
# the ECO keeps from release 2.0, so they are left to g175-check-floorplan.
# The layer item reads the grade's settings, because the ECO routes on
# the grade's layers.
rev3-check-floorplan: $(REV3_SPARE_DEF) $(REV3_USED_SPARES)
	@test -s $(REV3_REGIONS) || { echo "no region file $(REV3_REGIONS)"; exit 1; }
	$(REV3_SPARE_CHECK) --only outline keepout pins macros chains spares layers \
	  --placed $(REV3_SPARE_DEF) --regions $(REV3_REGIONS) --used-spares $(REV3_USED_SPARES)

# ---------------------------------------------------------------------------
# Fault cases of the spare check
# ---------------------------------------------------------------------------

# Each case is the ECO's DEF or list with one fault, and must fail with its
# own message. The layout itself must pass first. The cases take the first
# used spare that is not a tie cell, the first used logic spare and the
# first free NAND2.
REV3_SPARE_NAMES = \
  used=$$(awk -F'\t' '!/^\#/ && NF > 1 && $$1 !~ /_tie(lo|hi)$$/ {print $$1; exit}' $(REV3_USED_SPARES)); \
  logic=$$(awk -F'\t' '!/^\#/ && NF > 1 && $$1 ~ /_(nand2|nor2|inv|mux2|xor2|buf)$$/ {print $$1; exit}' $(REV3_USED_SPARES)); \
  free=$$(awk -v list=$(REV3_USED_SPARES) \
    'BEGIN {while ((getline line < list) > 0) {split(line, word, "\t"); named[word[1]]}} \
     /^END COMPONENTS/ {exit} $$1 == "-" && $$2 ~ /^spare_[0-9]+_[0-9]+_nand2$$/ && !($$2 in named) {print $$2; exit}' \
    $(REV3_SPARE_DEF)); \
  test -n "$$used" -a -n "$$logic" -a -n "$$free" || { echo "no used spare, used logic spare or free NAND2 for the cases"; exit 1; }; \
  case $$used in *_mux2) input=S;; *_flop) input=D;; *) input=A;; esac; \
  case $$logic in *_nand2|*_nor2|*_inv) output=Y;; *) output=X;; esac

# Copy of the DEF with the cell $$drop and its pins removed, or the pin
# "$$move" taken off its net and put on the net $$onto, a new one if absent
REV3_SPARE_EDIT = awk -v drop="$$drop" -v move="$$move" -v onto="$$onto" ' \
  /^NETS / {nets = 1} \
  /^END NETS/ && onto != "" && !found {print "    - " onto " ( " move " ) + USE SIGNAL ;"} \
  !nets && drop != "" && $$1 == "-" && $$2 == drop {next} \
  drop != "" {gsub(" \\( " drop " [A-Za-z0-9_]+ \\)", "")} \
  move != "" && (at = index($$0, " ( " move " )")) {$$0 = substr($$0, 1, at - 1) substr($$0, at + length(move) + 5)} \
  nets && onto != "" && $$1 == "-" && $$2 == onto {found = 1; at = index($$0, "- " onto " ") + length(onto) + 2; \
    $$0 = substr($$0, 1, at) "( " move " ) " substr($$0, at + 1)} \
  {print}' $(REV3_SPARE_DEF)

rev3-check-floorplan-cases: $(REV3_SPARE_DEF) $(REV3_USED_SPARES)
	@mkdir -p $(REV3_SPARE_CASE)
	@$(REV3_SPARE_CHECK) --only spares --placed $(REV3_SPARE_DEF) --regions none --used-spares $(REV3_USED_SPARES) \
	  > $(REV3_SPARE_CASE)/layout.log || { cat $(REV3_SPARE_CASE)/layout.log; exit 1; }
	@dir=$(REV3_SPARE_CASE); list=$(REV3_USED_SPARES); $(REV3_SPARE_NAMES); \
	expect() { \
	  if $(REV3_SPARE_CHECK) --only spares --placed $$2 --regions none --used-spares $$3 > $$dir/$$1.log; then \
	    echo "the spare check passed case $$1"; return 1; fi; \
	  grep -q "^MISS spares .*$$4" $$dir/$$1.log || { cat $$dir/$$1.log; echo "case $$1 missed: $$4"; return 1; }; \
	  echo "case $$1: $$4"; }; \
	drop= move="$$used $$input" onto=spare_case_undriven; $(REV3_SPARE_EDIT) > $$dir/undriven.def; \
	expect undriven $$dir/undriven.def $$list "$$used $$input on undriven net spare_case_undriven" || exit 1; \
	drop= move="$$logic $$output" onto=spare_case_open; $(REV3_SPARE_EDIT) > $$dir/open.def; \
	expect open $$dir/open.def $$list "$$logic $$output drives nothing" || exit 1; \
	drop= move="$$free A" onto=s_axis_tvalid; $(REV3_SPARE_EDIT) > $$dir/untied.def; \
	expect untied $$dir/untied.def $$list "$$free A off its tie nets (on s_axis_tvalid)" || exit 1; \
	drop=$$free move= onto=; $(REV3_SPARE_EDIT) > $$dir/missing.def; \
	expect missing $$dir/missing.def $$list "missing: $$free" || exit 1; \
	{ cat $$list; printf '%s\tcase\n' $$free; } > $$dir/named_free.txt; \
	expect named_free $(REV3_SPARE_DEF) $$dir/named_free.txt "named but free: $$free" || exit 1; \
	awk -F'\t' -v cell=$$used '$$1 != cell' $$list > $$dir/unnamed.txt; \
	expect unnamed $(REV3_SPARE_DEF) $$dir/unnamed.txt "used but not named: $$used" || exit 1; \
	rm -f $$dir/*.def
	@echo "the spare check fails on each of six faults in the ECO's layout and list, as it must"

# ---------------------------------------------------------------------------
# Spare list of release 2.1
# ---------------------------------------------------------------------------

rev3-spare-list: $(REV3_SPARE_DEF) $(REV3_USED_SPARES)
	$(PYTHON) scripts/spare_list.py --def $(REV3_SPARE_DEF) --settings $(REV3_FLOORPLAN_SETTINGS) \
	  --used-spares $(REV3_USED_SPARES) --title "Spare Cells of Release 2.1" --target $@ --out $(REV3_SPARE_LIST)
	$(PYTHON) -m docutils $(REV3_SPARE_LIST) /dev/null
