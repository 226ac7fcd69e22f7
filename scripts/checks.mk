# The project's own checks of the final layouts, beyond sign-off. Each
# judges what is built and builds nothing, so a missing layout fails.
OWNCHECK := $(BUILD)/owncheck
OWNCHECK_LEVELS := vrt_stripe vrt_proj shuksan_vrt
OWNCHECK_MODES := func shift

.PHONY: scan-shift flat-timing targets owncheck

# a pattern through every chain of each level, the top with its partitions
scan-shift:
	@mkdir -p $(OWNCHECK)
	@status=0; \
	for level in $(OWNCHECK_LEVELS); do \
	  SCAN_SIM='$(SIM_VERILATE)' THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PYTHON_EXE) scripts/scan_shift.py $$level --build $(BUILD) > $(OWNCHECK)/scan_shift_$$level.log 2>&1 || status=1; \
	  grep -v -E '^chain .* at [0-9]+$$|cell models' $(OWNCHECK)/scan_shift_$$level.log; \
	done; \
	exit $$status

# the top linked flat with every partition copy, one session a mode
flat-timing:
	@mkdir -p $(OWNCHECK)/flat_timing
	@status=0; \
	for mode in $(OWNCHECK_MODES); do \
	  MODE=$$mode BUILD=$(BUILD) OUT_DIR=$(OWNCHECK)/flat_timing \
	  $(PNR_RUN) $(PNR_LOG) $(OWNCHECK)/flat_timing/$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^flat timing' $(OWNCHECK)/flat_timing/$$mode.log || { echo "flat timing $$mode: no result: FAIL"; status=1; }; \
	done; \
	exit $$status

# utilization, SLVT share and the IR drop of the levels added
targets:
	@mkdir -p $(OWNCHECK)
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/targets.py --build $(BUILD) $(if $(GRADE),--grade $(GRADE)) | tee $(OWNCHECK)/targets.log; \
	exit $${PIPESTATUS[0]}

owncheck:
	@status=0; \
	for check in scan-shift flat-timing targets; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status
