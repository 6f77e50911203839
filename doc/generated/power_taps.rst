.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and signoff/dsb_top.toml

The current of each dsb_top tap in run T37 is given below.

==== ================== ===== ============ ============== ============== =========
Rail Tap (um)           Edge  Current (mA) At 1.25 x (mA) Pin width (um) Share (%)
==== ================== ===== ============ ============== ============== =========
VDD  (433.21, 25.00)    south 18.4500      23.0625        30.00          12.5
VDD  (1359.36, 25.00)   south 19.8800      24.8500        30.00          13.4
VDD  (2285.51, 25.00)   south 19.8000      24.7500        30.00          13.4
VDD  (433.21, 2322.38)  north 19.1680      23.9600        30.00          13.0
VDD  (1359.36, 2322.38) north 20.5010      25.6262        30.00          13.9
VDD  (2285.51, 2322.38) north 20.0110      25.0138        30.00          13.5
VDD  all six                  117.8100     147.2625
VSS  (493.21, 25.00)    south 21.7500      27.1875        30.00          14.7
VSS  (1419.36, 25.00)   south 18.5900      23.2375        30.00          12.6
VSS  (2345.51, 25.00)   south 17.9600      22.4500        30.00          12.1
VSS  (493.21, 2322.38)  north 25.2500      31.5625        30.00          17.1
VSS  (1419.36, 2322.38) north 16.4800      20.6000        30.00          11.1
VSS  (2345.51, 2322.38) north 17.8000      22.2500        30.00          12.0
VSS  all six                  117.8300     147.2875
==== ================== ===== ============ ============== ============== =========
