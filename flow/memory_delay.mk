# release 1.4's memory clock delay cells (flow/memory_delay.tcl). In its build the tree stage
# feeds four memory clock pins from nets 45 to 50 ps before their aim, two of them high in the
# tree, and no trim moves a feed down the tree: with the weakest buffer of the routed trim they
# lead the mean register by 115.7 to 130.9 ps. A pin that the trim leaves early gets up to three
# cells between its buffer and the pin, each the one of this list that brings the lead nearest
# the target.
export MEMORY_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export MEMORY_CLOCK_DELAY_STEPS = 3
