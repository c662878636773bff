# Hold repair settings of the layout tool

# Pad only the ends that miss the hold margin. By default the repair also pads ends that meet it narrowly, which
# at the clock tree stage took 4,420 hold cells where 3,056 met the same margin.
set ::hold_repair_options {-hold_missed_only}
