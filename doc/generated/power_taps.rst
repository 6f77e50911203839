.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and signoff/dsb_top.toml

The current of each dsb_top tap in run T33 is given below.

==== ================== ===== ============ ============== ============== =========
Rail Tap (um)           Edge  Current (mA) At 1.25 x (mA) Pin width (um) Share (%)
==== ================== ===== ============ ============== ============== =========
VDD  (433.21, 25.00)    south 18.4100      23.0125        30.00          12.5
VDD  (1359.36, 25.00)   south 19.8400      24.8000        30.00          13.4
VDD  (2285.51, 25.00)   south 19.7500      24.6875        30.00          13.4
VDD  (433.21, 2322.38)  north 19.1270      23.9087        30.00          12.9
VDD  (1359.36, 2322.38) north 20.4610      25.5763        30.00          13.8
VDD  (2285.51, 2322.38) north 19.9690      24.9612        30.00          13.5
VDD  all six                  117.5570     146.9462
VSS  (493.21, 25.00)    south 21.7000      27.1250        30.00          14.7
VSS  (1419.36, 25.00)   south 18.5400      23.1750        30.00          12.5
VSS  (2345.51, 25.00)   south 17.9100      22.3875        30.00          12.1
VSS  (493.21, 2322.38)  north 25.2000      31.5000        30.00          17.0
VSS  (1419.36, 2322.38) north 16.4500      20.5625        30.00          11.1
VSS  (2345.51, 2322.38) north 17.7600      22.2000        30.00          12.0
VSS  all six                  117.5600     146.9500
==== ================== ===== ============ ============== ============== =========
