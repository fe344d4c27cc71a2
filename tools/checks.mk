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

# Two-state bench build in the simulator's Verilator mode. Variables start
# at random only where a run asks for it with +verilator+rand+reset+2. The
# check fills in its files, top, timescale, folder and case folder.
CHECK_BENCH_BUILD = $(SIM_TOOL) verilate --poppy-as-verilator --binary --timing --timescale {timescale} \
	-Wno-fatal --x-initial unique --x-assign unique --threads 1 -j 4 \
	-DQZPE_CASES=\"{cases}\" --top-module {top} --Mdir {dir} -o bench -f {files}

# One bench run on one thread, with the runtime's seed fixed
CHECK_BENCH_RUN = {dir}/bench +verilator+seed+1 {plusargs}
