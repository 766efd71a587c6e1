# release 2.2: the patched copy of the sources, and the case that its
# generator adds, written into the copy
ECO2_SRC := build/eco2/src
ECO2_PATCH ?= eco/release-2.2.patch
ECO2_CASES := reset_shift
ECO2_CONFIG ?= signoff/txdfe_eco2.toml
ECO2_JOBS ?= 4

# a fresh copy each time, so that the patch applies to the release's sources only
.PHONY: eco2-src
eco2-src:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model doc $(ECO2_SRC)/
	cp -r tests/cases tests/xprop $(ECO2_SRC)/tests/
	patch -d $(ECO2_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO2_PATCH)
	python3 $(ECO2_SRC)/model/gen_cases.py $(ECO2_CASES)

# the patched model's self-tests and its cases against a fresh generation, then
# the patched bench on the patched RTL
.PHONY: model-test-eco2 bench-test-eco2
model-test-eco2: eco2-src
	python3 $(ECO2_SRC)/model/test_model.py
	python3 $(ECO2_SRC)/model/gen_cases.py --check

bench-test-eco2: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/txdfe_eco2.ci -j $(ECO2_JOBS)
