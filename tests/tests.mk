# PROJECT TESTS
# Own tests beside the sign-off bench. SIMULATE comes from tools/tools.mk.

test-e5: rtl-1.4
	tests/run_e5.sh

test-e3: rtl-1.4
	tests/run_e3.sh

test-xprop: rtl-1.4
	SIMULATE="$(SIMULATE)" tests/run_xprop.sh

# The register files' clocks rise only with their port's enable. The check
# is bound inside the design, which the sign-off bench may not do, so it runs
# here on the bench's runs.
test-regfile-clocks: rtl-1.4
	tests/run_regfile_clocks.sh

tests: test-e5 test-e3 test-xprop test-regfile-clocks

# The mutant check's survivors, compared word by word with the design
survivors: rtl-1.4
	tests/run_survivors.sh

.PHONY: test-e5 test-e3 test-xprop test-regfile-clocks tests survivors
