# Write buffer prototype: lint, tests, synthesis, packing, models and release runs

SHELL := /bin/bash
STAGE := python3 scripts/stage.py
RTL := rtl/core/*.sv rtl/lib/*.sv fpga/*.sv fpga/lib/*.sv

.PHONY: ci lint pins test synth pack mutants model full doc clean utilization

ci:
	scripts/ci.sh

lint:
	scripts/lint.sh

pins:
	python3 scripts/check_pins.py

test:
	python3 scripts/run_tests.py 'tests/manifest/*.txt'

synth:
	$(STAGE) synth --in $(RTL) scripts/synth.sh scripts/files.py --out build/synth/wb_top.json -- scripts/synth.sh

pack: synth
	$(STAGE) pack --in build/synth/wb_top.json fpga/wb_top.lpf scripts/pack.sh --out build/pack/report.json -- scripts/pack.sh

utilization: synth
	python3 scripts/utilization.py

mutants:
	python3 scripts/mutants.py run

model:
	$(MAKE) -f mk/model.mk model

doc:
	python3 scripts/build_doc.py

full:
	scripts/full.sh

clean:
	rm -rf build/*

-include mk/fpga.mk
