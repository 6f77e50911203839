.. Made by scripts/power_tables.py from build/checks/trunk.log and build/dsb_top/final.def

The 19 trunk nets of run T36 are routed with the rule clock_double on the layers below (85 segments judged by the trunk check).

====== ================ ================== ================== ==================== =========== ============
Layer  Trunk width (um) Minimum width (um) Trunk spacing (um) Minimum spacing (um) Routed (um) Tapered (um)
====== ================ ================== ================== ==================== =========== ============
Metal2 0.40             0.20               0.42               0.21                 2.3         6.1
Metal3 0.40             0.20               0.42               0.21                 63.8        0.0
Metal4 0.40             0.20               0.42               0.21                 1513.8      0.0
Metal5 0.40             0.20               0.42               0.21                 2803.8      0.0
====== ================ ================== ================== ==================== =========== ============
