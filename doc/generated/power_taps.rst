.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and signoff/dsb_top.toml

The current of each dsb_top tap in run T32 is given below.

==== ================== ===== ============ ============== ============== =========
Rail Tap (um)           Edge  Current (mA) At 1.25 x (mA) Pin width (um) Share (%)
==== ================== ===== ============ ============== ============== =========
VDD  (433.21, 25.00)    south 18.4300      23.0375        30.00          12.5
VDD  (1359.36, 25.00)   south 19.8600      24.8250        30.00          13.4
VDD  (2285.51, 25.00)   south 19.7800      24.7250        30.00          13.4
VDD  (433.21, 2322.38)  north 19.1600      23.9500        30.00          13.0
VDD  (1359.36, 2322.38) north 20.4920      25.6150        30.00          13.9
VDD  (2285.51, 2322.38) north 19.9900      24.9875        30.00          13.5
VDD  all six                  117.7120     147.1400
VSS  (493.21, 25.00)    south 21.7600      27.2000        30.00          14.7
VSS  (1419.36, 25.00)   south 18.5600      23.2000        30.00          12.6
VSS  (2345.51, 25.00)   south 17.9300      22.4125        30.00          12.1
VSS  (493.21, 2322.38)  north 25.2400      31.5500        30.00          17.1
VSS  (1419.36, 2322.38) north 16.4600      20.5750        30.00          11.1
VSS  (2345.51, 2322.38) north 17.7800      22.2250        30.00          12.0
VSS  all six                  117.7300     147.1625
==== ================== ===== ============ ============== ============== =========
