.. Made by scripts/power_tables.py from build/signoff/dsb_top/ir and signoff/dsb_top.toml

The current of each dsb_top tap in run T17 is given below.

==== ================== ===== ============ ============== ============== =========
Rail Tap (um)           Edge  Current (mA) At 1.25 x (mA) Pin width (um) Share (%)
==== ================== ===== ============ ============== ============== =========
VDD  (433.21, 25.00)    south 18.4200      23.0250        30.00          12.5
VDD  (1359.36, 25.00)   south 19.8700      24.8375        30.00          13.4
VDD  (2285.51, 25.00)   south 19.7500      24.6875        30.00          13.4
VDD  (433.21, 2322.38)  north 19.0690      23.8363        30.00          12.9
VDD  (1359.36, 2322.38) north 20.4080      25.5100        30.00          13.8
VDD  (2285.51, 2322.38) north 19.8760      24.8450        30.00          13.4
VDD  all six                  117.3930     146.7412
VSS  (493.21, 25.00)    south 21.7800      27.2250        30.00          14.7
VSS  (1419.36, 25.00)   south 18.5700      23.2125        30.00          12.6
VSS  (2345.51, 25.00)   south 17.9400      22.4250        30.00          12.1
VSS  (493.21, 2322.38)  north 25.0500      31.3125        30.00          16.9
VSS  (1419.36, 2322.38) north 16.3800      20.4750        30.00          11.1
VSS  (2345.51, 2322.38) north 17.7000      22.1250        30.00          12.0
VSS  all six                  117.4200     146.7750
==== ================== ===== ============ ============== ============== =========
