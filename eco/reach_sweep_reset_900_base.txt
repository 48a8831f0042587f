# Placed components of the 900 MHz top of release 1.6 (ECO 4's routed top), written by scripts/placement_hash.py
8bfa922407e8863d308ccce5338a2b18b76b8b031c3ebce5a01d373584ff00d3 278073
