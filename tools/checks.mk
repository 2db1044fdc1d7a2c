# SIMULATOR
# Poppy compiles and runs in one call. Netlists run from X on the kit's cell models with their
# specify blocks off, so the cells have no delay.
check_simulate = poppy sim --top $(1) --timescale 1ns/1ps -nospecify --threads 1 \
  --build-threads $(CHECK_THREADS) --cache $(abspath $(CHECK_DIR))/simulator-cache

# Switching activity as SAIF, from a time in ps to the end of the run. The script fills in both.
CHECK_ACTIVITY := --activity {saif} --activity-from {start_ps}

# PLACE AND ROUTE
# It estimates the placed levels' parasitics and reports power. It takes OpenROAD's commands.
CHECK_PNR := laypnr -threads $(CHECK_THREADS) -exit -no_splash
