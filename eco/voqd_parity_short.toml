# Partition pins that ECO 2 may leave within the revision's margins (50 ps
# under each maximum, 30 ps over each minimum), each with the figure it was
# left at and its cause, in the form of eco/voqd_timing_short.toml. The
# flat check with --hold-budgets fails on any pin within the margins that
# this list does not name, and on any pin over its budget.
