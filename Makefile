# Dongola

include flow/Makefile
include mk/checks.mk
include mk/views.mk
include mk/handoff.mk

SIGNOFF_CONFIG := signoff/dongola.toml

.PHONY: ci bench cases model-tests

# Continuous integration
ci: model-tests unit formal bench place check early

# Review cases on the reference model
model-tests:
	python3 tests/model/review_cases.py

# Testbench and the chip's own benches on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Proof that the channel manager's multiplier is clear whenever its step count is
.PHONY: formal
formal: ; python3 tests/formal/run.py $(BUILD)/formal

# Unit testbenches
.PHONY: unit
unit: ; python3 tests/unit/run.py $(BUILD)/unit

# Bench cases from the reference model
cases:
	python3 tests/gen_cases.py
