export THREADS = 8

SYNTH = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref
PNR = laypnr -threads $(THREADS) -no_splash -exit
EQCHECK = eqcheck --config

# laypnr warns, and goes on, where a constraint matches nothing
PNR_LOG_STOPS = STA-0138 STA-0349 STA-0351 STA-0361 STA-0363 STA-0366 STA-0471 STA-0472 STA-0473 STA-9736
CHECK_PNR_LOG = tools/check_log.sh $(PNR_LOG_STOPS) --

# settings that only the router knows, sourced by each stage from the clock tree on
export PNR_SETTINGS = tools/pnr_settings.tcl
