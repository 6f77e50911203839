.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and signoff/dsb_top.toml

The current of each dsb_top tap in run T36 is given below.

==== ================== ===== ============ ============== ============== =========
Rail Tap (um)           Edge  Current (mA) At 1.25 x (mA) Pin width (um) Share (%)
==== ================== ===== ============ ============== ============== =========
VDD  (433.21, 25.00)    south 18.2400      22.8000        30.00          12.3
VDD  (1359.36, 25.00)   south 19.6600      24.5750        30.00          13.3
VDD  (2285.51, 25.00)   south 19.5800      24.4750        30.00          13.2
VDD  (433.21, 2322.38)  north 18.9620      23.7025        30.00          12.8
VDD  (1359.36, 2322.38) north 20.2840      25.3550        30.00          13.7
VDD  (2285.51, 2322.38) north 19.7970      24.7462        30.00          13.4
VDD  all six                  116.5230     145.6538
VSS  (493.21, 25.00)    south 21.5300      26.9125        30.00          14.6
VSS  (1419.36, 25.00)   south 18.3900      22.9875        30.00          12.4
VSS  (2345.51, 25.00)   south 17.7700      22.2125        30.00          12.0
VSS  (493.21, 2322.38)  north 24.9700      31.2125        30.00          16.9
VSS  (1419.36, 2322.38) north 16.2900      20.3625        30.00          11.0
VSS  (2345.51, 2322.38) north 17.5900      21.9875        30.00          11.9
VSS  all six                  116.5400     145.6750
==== ================== ===== ============ ============== ============== =========
