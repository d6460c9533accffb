.PHONY: cases estimate

cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

estimate:
	$(PYTHON) model/nse_model.py estimate
