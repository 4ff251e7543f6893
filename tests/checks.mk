# Scan shift and reset X checks

SCAN_SHIFT = python3 scripts/scan_shift.py
XCHECK = python3 scripts/xcheck.py
SCAN_CASES = $(sort $(wildcard tests/cases/scan/*.txt))

.PHONY: scan-shift xcheck xcheck-netlist own-check-cases-scan

# Shift through every chain of the newest flow database
scan-shift:
	$(SCAN_SHIFT)

# No unknown control output after reset, on the RTL and on the newest flow database
xcheck:
	$(XCHECK)

xcheck-netlist:
	$(XCHECK) --netlist

# Show that both checks refuse bad inputs
# Exit status 1 is a refusal. Status 2 means that the check could not run, which proves nothing.
own-check-cases-scan:
	@test -n "$(SCAN_CASES)" || { echo "own-check-cases-scan: no case in tests/cases/scan"; exit 1; }
	@for case in $(SCAN_CASES); do \
	    $(SCAN_SHIFT) --case $$case; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "own-check-cases-scan: $$case was not refused (exit $$status)"; exit 1; fi; \
	    echo "own-check-cases-scan: $$case refused"; \
	done
	@for reset in core cfg; do \
	    $(XCHECK) --skip-reset $$reset; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "own-check-cases-scan: xcheck without $$reset reset was not refused (exit $$status)"; exit 1; fi; \
	    echo "own-check-cases-scan: xcheck without $$reset reset refused"; \
	done
