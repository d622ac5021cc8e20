# Herringbone gateway build

SEEDS ?= 1 2 3 4
UNIT ?=
FREQ ?=
FILES ?=

.PHONY: all ci lint synth synth-top pack pack-top pnr ooc test unit tb model pinplan pinplan-check flow-selftest clean

all: pack

# Run what CI runs
ci:
	bash flow/ci.sh

# Lint
lint:
	bash flow/lint.sh

# Pin plan: write the LPF and doc/pinout.rst from constraints/pins.txt
pinplan:
	python3 flow/pinplan.py

# Fail when the committed LPF or pinout differs from what the pin plan gives
pinplan-check:
	bash flow/pinplan_check.sh

# Synthesis
synth:
	bash flow/synth.sh

synth-top:
	BUILD_DATAPATH=0 SYNTH_DIR=build/synth/top_alone bash flow/synth.sh

# Packing
pack: synth
	bash flow/pack.sh

pack-top: synth-top
	NETLIST=build/synth/top_alone/herringbone.json PACK_DIR=build/pnr/top_alone_pack ALLOW_MISSING_CLOCKS=1 bash flow/pack.sh

# Placement and routing, one folder per seed
pnr: synth
	SEEDS="$(SEEDS)" bash flow/pnr.sh

# One unit out of context: make ooc UNIT=name FREQ=MHz FILES="a.v b.v"
ooc:
	bash flow/ooc_unit.sh $(UNIT) $(FREQ) $(FILES)

# Tests
test: unit tb

unit:
	bash flow/unit_tests.sh

tb:
	$(MAKE) -C tests/top tb

model:
	$(MAKE) -C model

# The flow's own checks must fail on bad inputs
flow-selftest:
	bash flow/selftest.sh

clean:
	rm -rf build/top build/synth build/pnr build/ooc
