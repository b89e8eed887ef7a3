# ===========================================================================
# bench.mk : revision 3 unit benches and faulty-copy runs
# ===========================================================================

REV3_VERIF = $(abspath $(BUILD))/verif

# Unit benches of the copy, each with the faults that it must catch
rev3-unit-benches: $(REV3_DIR)/src.done
	BUILD=$(REV3_VERIF)/rev3_defect_seen $(REV3_SRC)/tb/unit/defect_seen.sh
	BUILD=$(REV3_VERIF)/rev3_defect_count $(REV3_SRC)/tb/unit/defect_count.sh
	BUILD=$(REV3_VERIF)/rev3_control $(REV3_SRC)/tb/unit/control.sh
	BUILD=$(REV3_VERIF)/rev3_clock_gates $(REV3_SRC)/tb/unit/clock_gates.sh

# Top-level runs on faulty copies of the patched RTL, one for each new
# check of the testbench, four builds at a time unless told otherwise
REV3_FAULT_JOBS ?= 4

rev3-bench-faults: $(REV3_DIR)/src.done
	JOBS=$(REV3_FAULT_JOBS) BUILD=$(REV3_VERIF)/rev3_bench_faults $(REV3_SRC)/tb/unit/defect_seen_faults.sh
