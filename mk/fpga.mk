# FPGA shell: pin constraints

.PHONY: lpf

# rewrite fpga/wb_top.lpf after a change to fpga/pins.csv or fpga/clocks.csv
lpf:
	python3 scripts/gen_lpf.py
	python3 scripts/check_pins.py
