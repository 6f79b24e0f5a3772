# Simulator command lines of the project's own checks
# Scripts fill in {files} (a file list), {top}, {seed}, {plusargs} and {module}.

SIM_THREADS ?= 3
SIM_RTL = poppy sim --threads $(SIM_THREADS) -f {files} --top {top} --seed {seed} {plusargs}
SIM_GATES = poppy sim -nospecify --threads $(SIM_THREADS) -f {files} --top {top} --seed {seed} {plusargs}

# The named module runs in two states from a random start, as a scan shift leaves it
SIM_RTL_RANDOM = $(SIM_RTL) --two-state=random:{seed} --two-state-module {module}
