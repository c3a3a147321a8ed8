CHECK_THREADS = 4

# one four-state simulation: top, file list, then plusargs
check_sim = poppy sim --timescale 1ns/1ps -nospecify --threads 1 --top $(1) -f $(2)

# the bench on a netlist, with the activity of its nets from a time in ps to the end of the run
activity_sim = poppy sim --timescale 1ns/1ps -nospecify --threads 1 --top fpn_merge_tb \
  --activity $(1) --activity-scope fpn_merge_tb.dut --activity-from $(2) -f $(3)

# the layout database of the router, with OpenROAD's commands
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit
