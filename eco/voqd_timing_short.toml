# Partition pins that ECO 1 may leave within the revision's margins (50 ps
# under each maximum, 30 ps over each minimum), each with the figure it was
# left at and its cause. The flat check with --hold-budgets fails on any
# pin within the margins that this list does not name, and on any pin over
# its budget whether listed or not.
#
# [[short]]
# instance = "u_plane1"
# port = "desc_valid"
# bound = "max"            # or "min"
# left_ps = 12.0
# reason = "the path's cells are all SLVT and the route is the shortest"
#
# None is left: the flat check on the ECO's layout (run 38) finds every
# pin of every instance within the margins, at SS and FF in both modes.
