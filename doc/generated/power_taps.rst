.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and signoff/dsb_top.toml

The current of each dsb_top tap in run T18 is given below.

==== ================== ===== ============ ============== ============== =========
Rail Tap (um)           Edge  Current (mA) At 1.25 x (mA) Pin width (um) Share (%)
==== ================== ===== ============ ============== ============== =========
VDD  (433.21, 25.00)    south 18.4400      23.0500        30.00          12.5
VDD  (1359.36, 25.00)   south 19.9000      24.8750        30.00          13.5
VDD  (2285.51, 25.00)   south 19.7900      24.7375        30.00          13.4
VDD  (433.21, 2322.38)  north 19.1040      23.8800        30.00          12.9
VDD  (1359.36, 2322.38) north 20.4450      25.5562        30.00          13.8
VDD  (2285.51, 2322.38) north 19.9140      24.8925        30.00          13.5
VDD  all six                  117.5930     146.9912
VSS  (493.21, 25.00)    south 21.8400      27.3000        30.00          14.8
VSS  (1419.36, 25.00)   south 18.6300      23.2875        30.00          12.6
VSS  (2345.51, 25.00)   south 18.0000      22.5000        30.00          12.2
VSS  (493.21, 2322.38)  north 25.0400      31.3000        30.00          16.9
VSS  (1419.36, 2322.38) north 16.3800      20.4750        30.00          11.1
VSS  (2345.51, 2322.38) north 17.7000      22.1250        30.00          12.0
VSS  all six                  117.5900     146.9875
==== ================== ===== ============ ============== ============== =========
