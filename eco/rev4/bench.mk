# ===========================================================================
# bench.mk : revision 4 reset handshake runs on revision 3's RTL
# ===========================================================================

# The reset handshake run must pass on the copy's RTL and fail on
# revision 3's, and the new checks on their faults, three builds at a time
# unless told otherwise
REV4_FAULT_JOBS ?= 3

.PHONY: rev4-bench-fault

rev4-bench-fault: $(REV4_DIR)/src.done
	JOBS=$(REV4_FAULT_JOBS) RTL_BEFORE=$(abspath $(REV3_SRC))/rtl BUILD=$(REV4_VERIF)/rev4_bench_fault \
	  $(REV4_SRC)/tb/unit/reset_handshake_faults.sh
