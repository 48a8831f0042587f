# Partition constraints without a clock, so no endpoint is timed
set_load 20 [all_outputs]
