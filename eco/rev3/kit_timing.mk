# ===========================================================================
# kit_timing.mk : path classes on the kit's cell Liberty
# ===========================================================================

# A routed layout timed by the grade's path classes on the kit's cell
# Liberty, which is a later revision than the platform's copy that sign-off
# reads: both modes at both corners, plain and with the fill's capacitance,
# and the loop check on the same Liberty. Release 2.0's layout is the
# default. Another is timed with KIT_TIMING_LAYOUT=FOLDER (final.def and
# final.odb) and KIT_TIMING_PARASITICS=FOLDER.
KIT_TIMING_LAYOUT     ?= $(G175_PNR_DIR)
KIT_TIMING_PARASITICS ?= $(G175_SPEF_DIR)
KIT_TIMING_DIR        ?= $(G175_DIR)/kit_timing
KIT_TIMING_TABLE      ?= $(KIT_TIMING_DIR)/kit_timing.rst
KIT_TIMING_LIST       ?= $(KIT_TIMING_DIR)/failing_classes.txt
KIT_TIMING_SUBJECT    ?= release 2.0's
KIT_TIMING_FUNC_SDC   ?= $(G175_SDC_FUNC)
KIT_TIMING_SHIFT_SDC  ?= $(G175_SDC_SHIFT)
KIT_TIMING_CLASSES    ?=
KIT_LIBERTY_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

.PHONY: kit-timing kit-timing-fault

# Plain and filled class sessions of mode $(1) at corner $(2) with
# constraints $(3), side by side at 4 threads each
define kit_session
	failed=; for variant in plain filled; do \
	  parasitics=$$([ $$variant = plain ] && echo $(KIT_TIMING_PARASITICS) || echo $(KIT_TIMING_DIR)/spef); \
	  GRADE_LIBERTY=kit GRADE_MODE=$(1) GRADE_CORNER=$(2) GRADE_SDC=$(3) GRADE_LAYOUT=$(KIT_TIMING_LAYOUT)/final.def \
	    GRADE_PARASITICS=$$parasitics GRADE_OUT=$(KIT_TIMING_DIR)/$$variant GRADE_CLASSES=$(KIT_TIMING_CLASSES) \
	    FLOW_SETTINGS=$(G175_SETTINGS) THREADS=4 $(PNR) scripts/grade_analysis.tcl \
	    > $(KIT_TIMING_DIR)/logs/$${variant}_$(1)_$(2).log 2>&1 & \
	  eval "pid_$$variant=$$!"; \
	done; \
	for variant in plain filled; do \
	  eval "wait \$$pid_$$variant" || { tail -5 $(KIT_TIMING_DIR)/logs/$${variant}_$(1)_$(2).log; \
	    echo "kit-timing: the $$variant session of $(1) at $(2) failed"; failed=1; }; \
	done; \
	[ -z "$$failed" ]
endef

# The layout is checked, not made, so that a stale stamp never starts a
# new route.
kit-timing:
	@for file in final.def final.odb; do \
	  test -s $(KIT_TIMING_LAYOUT)/$$file || { echo "kit-timing: no $(KIT_TIMING_LAYOUT)/$$file"; exit 1; }; \
	done
	@rm -rf $(KIT_TIMING_DIR)/plain $(KIT_TIMING_DIR)/filled $(KIT_TIMING_DIR)/loop $(KIT_TIMING_DIR)/logs \
	  $(KIT_TIMING_DIR)/spef $(KIT_TIMING_TABLE) $(KIT_TIMING_LIST)
	@mkdir -p $(KIT_TIMING_DIR)/spef $(KIT_TIMING_DIR)/logs $(KIT_TIMING_DIR)/plain $(KIT_TIMING_DIR)/filled \
	  $(KIT_TIMING_DIR)/loop/plain $(KIT_TIMING_DIR)/loop/filled $(dir $(KIT_TIMING_TABLE)) $(dir $(KIT_TIMING_LIST))

# Fill copies of the parasitics
	pids=; failed=; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  $(PYTHON) scripts/fill_spef.py --fraction $(FILL_FRACTION) $(KIT_TIMING_PARASITICS)/$$corner.spef \
	    $(KIT_TIMING_DIR)/spef/$$corner.spef > $(KIT_TIMING_DIR)/logs/fill_spef_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	[ -z "$$failed" ] || { cat $(KIT_TIMING_DIR)/logs/fill_spef_*.log; exit 1; }

# Class sessions
	$(call kit_session,func,slow,$(KIT_TIMING_FUNC_SDC))
	$(call kit_session,func,fast,$(KIT_TIMING_FUNC_SDC))
	$(call kit_session,shift,slow,$(KIT_TIMING_SHIFT_SDC))
	$(call kit_session,shift,fast,$(KIT_TIMING_SHIFT_SDC))

# Loop check, plain and with fill. It exits 1 on a negative slack, which
# is a result here: the table's generator takes a written verdict that
# agrees with the exit status and fails on anything else.
	for variant in plain filled; do \
	  spef=$$([ $$variant = plain ] && echo $(KIT_TIMING_PARASITICS) || echo $(KIT_TIMING_DIR)/spef); \
	  ( LOOP_LIBERTY=kit FLOW_SETTINGS=$(G175_SETTINGS) THREADS=4 LOOP_LAYOUT=$(KIT_TIMING_LAYOUT) \
	      LOOP_SPEF=$$spef/slow_1p08V_125C.spef LOOP_FUNC_SDC=$(KIT_TIMING_FUNC_SDC) \
	      LOOP_SHIFT_SDC=$(KIT_TIMING_SHIFT_SDC) LOOP_REPORT=$(KIT_TIMING_DIR)/loop/$$variant/loop_check.rpt \
	      LOOP_DETAIL=$(KIT_TIMING_DIR)/loop/$$variant/loop_check.detail.rpt \
	      $(PNR) scripts/loop_check.tcl > $(KIT_TIMING_DIR)/loop/$$variant/loop_check.log 2>&1; \
	    echo $$? > $(KIT_TIMING_DIR)/loop/$$variant/loop_check.status ) & \
	done; \
	wait

# Table and list
	$(PYTHON) scripts/kit_timing_table.py --plain $(KIT_TIMING_DIR)/plain --filled $(KIT_TIMING_DIR)/filled \
	  --loop-plain $(KIT_TIMING_DIR)/loop/plain --loop-filled $(KIT_TIMING_DIR)/loop/filled \
	  --parasitics $(KIT_TIMING_PARASITICS) --fill-parasitics $(KIT_TIMING_DIR)/spef --liberty $(KIT_LIBERTY_DIR) \
	  --fill-fraction $(FILL_FRACTION) --func-sdc $(KIT_TIMING_FUNC_SDC) --shift-sdc $(KIT_TIMING_SHIFT_SDC) \
	  --out $(KIT_TIMING_TABLE) --list $(KIT_TIMING_LIST) --subject "$(KIT_TIMING_SUBJECT)" --target kit-timing
	$(PYTHON) -m docutils $(KIT_TIMING_TABLE) /dev/null

# The fill copies are about 90 MB each and are made again by every run
	rm -rf $(KIT_TIMING_DIR)/spef

# ---------------------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------------------

# The target must fail on the class table without the clk to clk class,
# whose endpoints then fall in no class, and the table's generator must
# fail on copies of a finished run that miss a session, forge a session's
# verdict, name the platform's Liberty or miss a loop check's exit status.
KIT_TIMING_FAULT = $(KIT_TIMING_DIR)/fault
KIT_TIMING_RUN   = $(KIT_TIMING_FAULT)/run

# Generator case $(1): a copy of the run changed by command $(2) must
# fail with a message that matches $(3)
define kit_table_case
	@rm -rf $(KIT_TIMING_FAULT)/$(1)
	@mkdir -p $(KIT_TIMING_FAULT)/$(1)/loop
	@cp -r $(KIT_TIMING_DIR)/plain $(KIT_TIMING_DIR)/filled $(KIT_TIMING_FAULT)/$(1)/
	@cp -r $(KIT_TIMING_DIR)/loop/plain $(KIT_TIMING_DIR)/loop/filled $(KIT_TIMING_FAULT)/$(1)/loop/
	@rm -f $(KIT_TIMING_FAULT)/$(1)/*/*.endpoints $(KIT_TIMING_FAULT)/$(1)/*/*.paths
	@cd $(KIT_TIMING_FAULT)/$(1) && $(2)
	@! $(PYTHON) scripts/kit_timing_table.py --plain $(KIT_TIMING_FAULT)/$(1)/plain \
	  --filled $(KIT_TIMING_FAULT)/$(1)/filled --loop-plain $(KIT_TIMING_FAULT)/$(1)/loop/plain \
	  --loop-filled $(KIT_TIMING_FAULT)/$(1)/loop/filled --parasitics $(KIT_TIMING_PARASITICS) \
	  --fill-parasitics $(KIT_TIMING_DIR)/spef --liberty $(KIT_LIBERTY_DIR) --fill-fraction $(FILL_FRACTION) \
	  --func-sdc $(KIT_TIMING_FUNC_SDC) --shift-sdc $(KIT_TIMING_SHIFT_SDC) --out $(KIT_TIMING_FAULT)/$(1)/table.rst \
	  --list $(KIT_TIMING_FAULT)/$(1)/failing.txt --subject "$(KIT_TIMING_SUBJECT)" --target kit-timing-fault \
	  > $(KIT_TIMING_FAULT)/$(1)/table.log 2>&1 \
	  || { echo "kit-timing-fault: FAIL, the table was written from the $(1) case"; exit 1; }
	@grep -q $(3) $(KIT_TIMING_FAULT)/$(1)/table.log \
	  || { cat $(KIT_TIMING_FAULT)/$(1)/table.log; echo "kit-timing-fault: FAIL, the $(1) case failed for another reason"; exit 1; }
	@echo "kit-timing-fault: the $(1) case fails: $$(tail -1 $(KIT_TIMING_FAULT)/$(1)/table.log)"
endef

kit-timing-fault:
	@test -s $(KIT_TIMING_LIST) || { echo "kit-timing-fault: no finished run in $(KIT_TIMING_DIR), make kit-timing first"; exit 1; }
	@rm -rf $(KIT_TIMING_FAULT)
	@mkdir -p $(KIT_TIMING_FAULT)

# The whole target on the class table without clk to clk
	@! $(MAKE) --no-print-directory kit-timing KIT_TIMING_DIR=$(KIT_TIMING_RUN) KIT_TIMING_CLASSES=$(G175_FAULT_CLASSES) \
	  KIT_TIMING_TABLE=$(KIT_TIMING_RUN)/table.rst KIT_TIMING_LIST=$(KIT_TIMING_RUN)/failing.txt \
	  > $(KIT_TIMING_FAULT)/run.log 2>&1 \
	  || { echo "kit-timing-fault: FAIL, kit-timing passed with $(G175_FAULT_CLASSES)"; exit 1; }
	@rm -rf $(KIT_TIMING_RUN)/spef
	@grep -q "^MISS setup: [0-9]* endpoints in no class" $(KIT_TIMING_RUN)/plain/func_slow.rpt \
	  && grep -q "the plain session of func at slow failed" $(KIT_TIMING_FAULT)/run.log \
	  && test ! -e $(KIT_TIMING_RUN)/table.rst \
	  || { tail -20 $(KIT_TIMING_FAULT)/run.log; echo "kit-timing-fault: FAIL, kit-timing failed for another reason"; exit 1; }
	@echo "kit-timing-fault: kit-timing fails on $(G175_FAULT_CLASSES): $$(grep -m1 '^MISS setup' $(KIT_TIMING_RUN)/plain/func_slow.rpt)"

# The table's generator on changed copies of the finished run. A comma
# would end a case's argument, so the patterns match it with a dot.
	$(call kit_table_case,missing,rm filled/shift_fast.classes,"no file .*filled/shift_fast.classes")
	$(call kit_table_case,forged,sed 's/^verdict\t.*/verdict\tCLASSES PASS/' $(abspath $(KIT_TIMING_RUN))/plain/func_slow.classes > plain/func_slow.classes,"setup classes hold [0-9]* endpoints with [0-9]* failing. the total is")
	$(call kit_table_case,platform,sed -i 's|^liberty\t.*/|liberty\t$(FLOW_HOME)/platforms/ihp-sg13g2/lib/|' plain/func_fast.classes,"func_fast.classes read .*/platforms/.* not the kit")
	$(call kit_table_case,status,rm loop/filled/loop_check.status,"no file .*loop/filled/loop_check.status")
	@echo "kit-timing-fault: PASS, kit-timing and its table fail on every case"
