# Long run over a whole frame, outside CI

.PHONY: long-run long-case

long-run:
	OUT=$(CURDIR)/build/long tests/long/run.sh

long-case:
	$(PYTHON) tests/long/frame_case.py --hb1-taps $(HB1_TAPS)
