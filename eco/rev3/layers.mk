# ===========================================================================
# layers.mk : mask layers of release 2.1 against release 2.0
# ===========================================================================

REV3_PNR_DIR         ?= $(REV3_DIR)/pnr
REV3_LAYER_GDS       ?= $(REV3_PNR_DIR)/final.gds
REV3_LAYER_REFERENCE ?= $(G175_PNR_DIR)/final.gds
REV3_LAYER_DIR       ?= $(REV3_DIR)/layer_check
REV3_LAYER_LYP       ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
REV3_WIRING_LAYERS    = Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

REV3_LAYER_COMPARE = $(KLAYOUT_PYTHON) scripts/gds_layers.py compare --lyp $(REV3_LAYER_LYP) --top $(DESIGN)

.PHONY: rev3-layer-check rev3-layer-check-fault

# ---------------------------------------------------------------------------
# Layer check
# ---------------------------------------------------------------------------

# Every layer of both files is compared, down through the cells and the
# SRAM macro, and only the wiring layers may differ. The rules read the GDS
# files as they stand and never rebuild either release, so a missing file
# fails the check.
rev3-layer-check:
	@mkdir -p $(REV3_LAYER_DIR)
	$(REV3_LAYER_COMPARE) --gds $(REV3_LAYER_GDS) --reference $(REV3_LAYER_REFERENCE) \
	  --allow $(REV3_WIRING_LAYERS) > $(REV3_LAYER_DIR)/check.log 2>&1 \
	  || { cat $(REV3_LAYER_DIR)/check.log; exit 1; }
	@cat $(REV3_LAYER_DIR)/check.log

# ---------------------------------------------------------------------------
# Fault case
# ---------------------------------------------------------------------------

# The top cell holds routing alone, so base layers occur only inside cell
# definitions. The copy moves one GatPoly shape of the NAND2 cell by
# 0.1 um, which every placed NAND2 shares. The check must fail on GatPoly
# alone, and the copy must differ from its original on GatPoly alone.
# The 110 MB copy is deleted once both comparisons have run.
REV3_LAYER_FAULT = $(REV3_LAYER_DIR)/fault

rev3-layer-check-fault:
	@mkdir -p $(REV3_LAYER_FAULT)
	$(KLAYOUT_PYTHON) scripts/gds_layers.py move --gds $(REV3_LAYER_GDS) --out $(REV3_LAYER_FAULT)/final.gds \
	  --lyp $(REV3_LAYER_LYP) --top $(DESIGN) --layer GatPoly --cell sg13g2_nand2_1 --dx 0.1 \
	  > $(REV3_LAYER_FAULT)/move.log 2>&1 || { cat $(REV3_LAYER_FAULT)/move.log; exit 1; }
	@cat $(REV3_LAYER_FAULT)/move.log
	@$(REV3_LAYER_COMPARE) --gds $(REV3_LAYER_FAULT)/final.gds --reference $(REV3_LAYER_REFERENCE) \
	  --allow $(REV3_WIRING_LAYERS) > $(REV3_LAYER_FAULT)/check.log 2>&1; \
	status=$$?; \
	$(REV3_LAYER_COMPARE) --gds $(REV3_LAYER_FAULT)/final.gds --reference $(REV3_LAYER_GDS) \
	  > $(REV3_LAYER_FAULT)/original.log 2>&1; \
	rm -f $(REV3_LAYER_FAULT)/final.gds; \
	test $$status -eq 1 || { cat $(REV3_LAYER_FAULT)/check.log; \
	  echo "rev3-layer-check-fault: the check ended with status $$status on the faulty copy"; exit 1; }
	@grep -q "^gds layers: FAIL, differences on layers that are not allowed: GatPoly 5/0$$" $(REV3_LAYER_FAULT)/original.log \
	  || { cat $(REV3_LAYER_FAULT)/original.log; \
	       echo "rev3-layer-check-fault: the copy does not differ from its original on GatPoly alone"; exit 1; }
	@grep -q "^gds layers: FAIL, differences on layers that are not allowed: GatPoly 5/0$$" $(REV3_LAYER_FAULT)/check.log \
	  && grep -q "^MISS GatPoly 5/0 differs: .*cell definitions differing: sg13g2_nand2_1$$" $(REV3_LAYER_FAULT)/check.log \
	  || { cat $(REV3_LAYER_FAULT)/check.log; echo "rev3-layer-check-fault: failed for another reason"; exit 1; }
	@grep "^MISS\|^gds layers: [0-9]" $(REV3_LAYER_FAULT)/check.log
	@echo "rev3-layer-check-fault: the layer check fails on a moved GatPoly shape, as it must"
