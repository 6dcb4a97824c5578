# test vectors of the released block and of the list-8 derivative, from the same seeds
.PHONY: cases

cases:
	$(PYTHON) -m model.make_cases --output tests/cases
	$(PYTHON) -m model.make_cases --list-size 8 --output tests/cases/l8
