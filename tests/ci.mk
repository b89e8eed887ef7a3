# ===========================================================================
# ci.mk : continuous integration in streams side by side
# ===========================================================================

# make ci runs its steps in streams, each a make of its own with its own log
# in build/ci. The streams run in four lanes at four threads each, one
# after another within a lane. A stream runs once the streams that it needs
# have passed, and is skipped otherwise. ci fails unless every stream
# passes.
CI_DIR     = $(BUILD)/ci
CI_JOBS    = 4
CI_THREADS = 4

.PHONY: ci ci-streams

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) THREADS=$(CI_THREADS) ci-streams; status=$$?; \
	  passed=$$(ls $(CI_DIR)/*.pass 2>/dev/null | wc -l); \
	  echo; cat $(CI_DIR)/summary.txt; \
	  if [ $$status != 0 ] || [ $$passed != $(words $(CI_STREAMS)) ]; then \
	    echo "ci: FAIL, $$passed of $(words $(CI_STREAMS)) streams passed"; exit 1; \
	  fi; \
	  echo "ci: PASS, all $$passed streams passed"

# A stream's own make runs its goals one at a time, in order, and stops at
# the first that fails.
ifdef CI_STREAM
.NOTPARALLEL:
endif

# ---------------------------------------------------------------------------
# Streams
# ---------------------------------------------------------------------------

# Patched copy and its synthesis
CI_GOALS_rev2-sources   = rev2-src
CI_GOALS_rev2-synthesis = rev2-synth

# Layout chain: release 1.0, revision 2's ECO, release 1.2's ECO
CI_GOALS_floorplan      = floorplan
CI_GOALS_release-layout = place eco
CI_GOALS_rev2-layout    = rev2-layout
CI_GOALS_lp-layout      = lp-layout

# Checks of each routed layout. The loop check reads the views' own
# extraction, since CI runs no sign-off extraction.
CI_GOALS_release-checks  = check-floorplan early scan-sim scan-sim-fault check-route equivalence \
                           equivalence-copy-fault views views-check views-check-fault
CI_GOALS_loop-check      = loop-check loop-check-fault LOOP_SPEF=$(VIEW_DIR)/$(DESIGN)_slow.spef
CI_GOALS_rev2-checks     = rev2-route-check rev2-route-check-fault rev2-scan-sim rev2-equivalence
CI_GOALS_lp-route-checks = lp-route-check lp-route-check-fault
CI_GOALS_lp-equivalence  = lp-equivalence

# The scan shift runs on the placed design, as it did when every step ran
# in one make from an empty build folder.
CI_GOALS_release-checks += SCAN_DEF=$(PNR_DIR)/4_place.def

# The 175 MHz grade through routing, and its early run, whose frozen check
# reads release 1.2's routed layout
CI_GOALS_grade             = g175-place g175-check-floorplan g175-check-floorplan-cases g175-route g175-eco
CI_GOALS_grade-equivalence = g175-equivalence
CI_GOALS_grade-early       = g175-early

# Revision 3: its copy, synthesis, source checks, unit benches and reset
# check, then the metal ECO on the grade's routed layout with its map,
# route and spare checks, and the equivalence of its netlist
CI_GOALS_rev3-sources     = rev3-src
CI_GOALS_rev3-synthesis   = rev3-synth
CI_GOALS_rev3-bench       = rev3-bench-signoff
CI_GOALS_rev3-benches     = rev3-unit-benches rev3-xcheck
CI_GOALS_rev3-layout      = rev3-map-fault rev3-layout rev3-route-check rev3-route-check-fault rev3-check-floorplan \
                            rev3-check-floorplan-cases
CI_GOALS_rev3-equivalence = rev3-equivalence

# Revision 4 as revision 3, on revision 3's routed layout
CI_GOALS_rev4-sources     = rev4-src
CI_GOALS_rev4-synthesis   = rev4-synth
CI_GOALS_rev4-bench       = rev4-bench-signoff
CI_GOALS_rev4-benches     = rev4-unit-benches rev4-xcheck rev4-bench-fault
CI_GOALS_rev4-layout      = rev4-map-fault rev4-layout rev4-route-check rev4-route-check-fault rev4-check-floorplan \
                            rev4-check-floorplan-cases
CI_GOALS_rev4-equivalence = rev4-equivalence

# Sign-off's source checks of both copies, the model's tests, the unit
# benches and the reset checks
CI_GOALS_release-bench = bench-signoff
CI_GOALS_rev2-bench    = rev2-bench-signoff
CI_GOALS_benches       = model-test unit-benches xcheck xcheck-fault check-floorplan-cases rev2-unit-benches rev2-xcheck

# ---------------------------------------------------------------------------
# Lanes and needs
# ---------------------------------------------------------------------------

# The first lane holds the layout chain, which is the longest. The others
# are balanced on the stream times of a measured run. The fourth holds
# revision 3, whose layout waits for the grade's, and revision 4's layout,
# which waits for revision 3's. Revision 4's copy and synthesis open the
# third lane, and its source checks and benches close the first two.
CI_LANE_1 = rev2-sources floorplan release-layout rev2-layout lp-layout lp-equivalence rev4-benches
CI_LANE_2 = rev2-synthesis grade benches grade-early rev4-bench
CI_LANE_3 = rev4-sources rev4-synthesis release-bench rev2-bench rev2-checks release-checks loop-check \
            grade-equivalence lp-route-checks
CI_LANE_4 = rev3-sources rev3-synthesis rev3-bench rev3-benches rev3-layout rev3-equivalence rev4-layout \
            rev4-equivalence

CI_STREAMS = $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3) $(CI_LANE_4)

# Each stream of a lane follows the one before it
ci_lane = $(if $(word 2,$(1)),$(eval ci-$(word 2,$(1)): ci-$(word 1,$(1)))$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))

$(call ci_lane,$(CI_LANE_1))
$(call ci_lane,$(CI_LANE_2))
$(call ci_lane,$(CI_LANE_3))
$(call ci_lane,$(CI_LANE_4))

# Streams that must have passed first
CI_NEEDS_rev2-synthesis    = rev2-sources
CI_NEEDS_release-layout    = floorplan
CI_NEEDS_rev2-layout       = release-layout rev2-synthesis
CI_NEEDS_lp-layout         = rev2-layout
CI_NEEDS_release-checks    = release-layout
CI_NEEDS_loop-check        = release-checks
CI_NEEDS_rev2-checks       = rev2-layout
CI_NEEDS_lp-route-checks   = lp-layout
CI_NEEDS_lp-equivalence    = lp-layout
CI_NEEDS_grade             = floorplan rev2-sources
CI_NEEDS_grade-equivalence = grade
CI_NEEDS_grade-early       = grade lp-layout
CI_NEEDS_rev2-bench        = rev2-sources
CI_NEEDS_benches           = rev2-sources
CI_NEEDS_rev3-sources      = rev2-sources
CI_NEEDS_rev3-synthesis    = rev3-sources
CI_NEEDS_rev3-bench        = rev3-sources
CI_NEEDS_rev3-benches      = rev3-sources
CI_NEEDS_rev3-layout       = grade rev3-synthesis
CI_NEEDS_rev3-equivalence  = rev3-layout
CI_NEEDS_rev4-sources      = rev3-sources
CI_NEEDS_rev4-synthesis    = rev4-sources
CI_NEEDS_rev4-bench        = rev4-sources
CI_NEEDS_rev4-benches      = rev4-sources
CI_NEEDS_rev4-layout       = rev3-layout rev4-synthesis
CI_NEEDS_rev4-equivalence  = rev4-layout

$(foreach stream,$(CI_STREAMS),$(eval ci-$(stream): $(addprefix ci-,$(CI_NEEDS_$(stream)))))

# Each stream takes the files of the streams before it as made (-o), so
# that no two makes rewrite one content stamp at the same time. The checks
# of revision 2 and the equivalence of release 1.2 call makes that stamp
# the whole chain, so they run one after the other and after the layout
# chain has passed them.
ci-lp-equivalence: ci-rev2-checks

CI_MADE_rev2-synthesis    = $(REV2_DIR)/src.done
CI_MADE_rev2-layout       = $(REV2_DIR)/src.done $(REV2_SYNTH_NETLIST)
CI_MADE_lp-layout         = $(REV2_PNR_DIR)/final.odb $(REV2_PNR_DIR)/final.def
CI_MADE_release-checks    = $(PNR_DIR)/4_place.odb $(PNR_DIR)/8_eco.odb $(PNR_DIR)/final.odb
CI_MADE_loop-check        = $(CI_MADE_release-checks)
CI_MADE_rev2-checks       = $(REV2_DIR)/src.done $(REV2_SYNTH_NETLIST) $(REV2_PNR_DIR)/final.odb $(REV2_PNR_DIR)/final.def
CI_MADE_lp-route-checks   = $(LP_PNR_DIR)/final.odb $(LP_PNR_DIR)/final.def
CI_MADE_lp-equivalence    = $(REV2_DIR)/src.done $(REV2_SYNTH_NETLIST) $(LP_PNR_DIR)/final.odb
CI_MADE_grade             = $(REV2_DIR)/src.done $(PNR_DIR)/1_floorplan.odb
CI_MADE_grade-equivalence = g175-eco
CI_MADE_grade-early       = $(CI_MADE_grade) $(LP_PNR_DIR)/final.odb
CI_MADE_rev2-bench        = $(REV2_DIR)/src.done
CI_MADE_benches           = $(REV2_DIR)/src.done
CI_MADE_rev3-sources      = $(REV2_DIR)/src.done
CI_MADE_rev3-synthesis    = $(REV2_DIR)/src.done $(REV3_DIR)/src.done
CI_MADE_rev3-bench        = $(CI_MADE_rev3-synthesis)
CI_MADE_rev3-benches      = $(CI_MADE_rev3-synthesis)
CI_MADE_rev3-layout       = $(CI_MADE_rev3-synthesis) $(REV3_SYNTH_NETLIST)
CI_MADE_rev3-equivalence  = $(CI_MADE_rev3-layout) $(REV3_PNR_DIR)/final.odb $(REV3_PNR_DIR)/final.v
CI_MADE_rev4-sources      = $(CI_MADE_rev3-synthesis)
CI_MADE_rev4-synthesis    = $(CI_MADE_rev3-synthesis) $(REV4_DIR)/src.done
CI_MADE_rev4-bench        = $(CI_MADE_rev4-synthesis)
CI_MADE_rev4-benches      = $(CI_MADE_rev4-synthesis)
CI_MADE_rev4-layout       = $(CI_MADE_rev4-synthesis) $(REV4_SYNTH_NETLIST) $(REV3_SYNTH_NETLIST) \
                            $(REV3_PNR_DIR)/final.odb $(REV3_PNR_DIR)/final.def $(REV3_PNR_DIR)/final.v
CI_MADE_rev4-equivalence  = $(CI_MADE_rev4-layout) $(REV4_PNR_DIR)/final.odb $(REV4_PNR_DIR)/final.v

.PHONY: $(addprefix ci-,$(CI_STREAMS))

ci-streams: $(addprefix ci-,$(CI_STREAMS))

# ---------------------------------------------------------------------------
# One stream
# ---------------------------------------------------------------------------

# The recipe ends well whatever the stream's verdict, so that the lanes go
# on. The verdict stands in the summary and in NAME.pass.
$(addprefix ci-,$(CI_STREAMS)): ci-%:
	@failed=$$(for need in $(CI_NEEDS_$*); do [ -e $(CI_DIR)/$$need.pass ] || printf '%s ' $$need; done); \
	  if [ -n "$$failed" ]; then \
	    printf '%-18s skip  after %s\n' $* "$$failed" >> $(CI_DIR)/summary.txt; \
	    echo "ci: $* skipped, as $$failed did not pass"; exit 0; \
	  fi; \
	  echo "ci: $* started at $$(date +%T)"; start=$$(date +%s); begin=$$(date +%T); \
	  $(MAKE) -S CI_STREAM=$* $(addprefix -o ,$(CI_MADE_$*)) $(CI_GOALS_$*) > $(CI_DIR)/$*.log 2>&1; status=$$?; \
	  seconds=$$(($$(date +%s) - start)); verdict=$$([ $$status = 0 ] && echo pass || echo FAIL); \
	  printf '%-18s %-4s  %5d s  %s to %s\n' $* $$verdict $$seconds $$begin $$(date +%T) >> $(CI_DIR)/summary.txt; \
	  if [ $$status != 0 ]; then \
	    tail -30 $(CI_DIR)/$*.log; echo "ci: $* FAILED after $$seconds s (log in $(CI_DIR)/$*.log)"; exit 0; \
	  fi; \
	  touch $(CI_DIR)/$*.pass; echo "ci: $* passed in $$seconds s"
