.. Made by scripts/power_tables.py from build/checks/trunk.log and build/dsb_top/final.def

The 19 trunk nets of run T37 are routed with the rule clock_double on the layers below (92 segments judged by the trunk check).

====== ================ ================== ================== ==================== =========== ============
Layer  Trunk width (um) Minimum width (um) Trunk spacing (um) Minimum spacing (um) Routed (um) Tapered (um)
====== ================ ================== ================== ==================== =========== ============
Metal2 0.40             0.20               0.42               0.21                 3.7         5.2
Metal3 0.40             0.20               0.42               0.21                 70.0        0.0
Metal4 0.40             0.20               0.42               0.21                 1463.5      0.0
Metal5 0.40             0.20               0.42               0.21                 2794.6      0.0
====== ================ ================== ================== ==================== =========== ============
