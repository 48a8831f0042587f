# Placed components of the 800 MHz top of release 1.6 (ECO 4's routed top), written by scripts/placement_hash.py
8e9d5be4b63231cfdac51a428a74d385287a5433f2b814a115b4230f3c8f80ea 279903
