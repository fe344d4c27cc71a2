# ----------------------------------------------------------------------
# checks.mk : tool commands of the project's own checks
# ----------------------------------------------------------------------

# One layout tool session a corner and mode, on one thread
CHECK_LAYOUT_COMMAND = $(LAYOUT_TOOL) -threads 1 -no_splash -exit -no_init

# Four-state simulation from an unknown start, timing checks off; the
# check fills in its file list and top
CHECK_SIMULATE = $(SIM_TOOL) sim -nospecify --seed 1 -f {files} --top {top}

# The simulator's report of a failed assertion, with its place
CHECK_ASSERTION_PATTERN = ^ERROR: (\S+): \[ProcAssertFail\]
