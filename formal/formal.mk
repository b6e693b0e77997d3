# Read-wait proof at the SRAM arbiter (formal/read_wait.sby), with the wait
# figures of scripts/lag_bound.py for the pipelines and for release 1.3's wider
# environment. It fails on an undecided task or a time-out, and when the
# directed simulation of the harness does not reach both figures of each.
FORMAL_OUT     ?= $(BUILD)/formal
FORMAL_TIMEOUT ?= 3600

.PHONY: formal formal-proof
formal:
	$(PYTHON) scripts/formal_run.py --out $(abspath $(FORMAL_OUT)) --timeout $(FORMAL_TIMEOUT)
	$(PYTHON) formal/witness/search.py --work $(abspath $(FORMAL_OUT))/witness witness
	$(PYTHON) formal/witness/search.py --wide --work $(abspath $(FORMAL_OUT))/witness_wide witness

formal-proof:
	$(PYTHON) scripts/formal_run.py --out $(abspath $(FORMAL_OUT)) --timeout $(FORMAL_TIMEOUT) --proof-only
