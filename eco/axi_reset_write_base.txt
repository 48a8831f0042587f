# Placed components of the 800 MHz top of release 1.2 (ECO 2, run 45), whose DEF has the hand-off's sha256 7da081f3, written by scripts/placement_hash.py
c349aab782cbeb5d268c668493ce6b210d5656add52946b2d7c99bcd293a05e5 279905
