# Own check by proof: leg 0 twiddle signs of the transform engine

OWN_CHECKS ?= $(BUILD)/checks
TWIDDLE_SIGN_NETLIST ?= $(PART)/final.v
TWIDDLE_SIGN_WORK = $(OWN_CHECKS)/twiddle_sign

.PHONY: check-twiddle-sign selftest-twiddle-sign
check-twiddle-sign:
	python3 checks/twiddle_sign.py --netlist $(TWIDDLE_SIGN_NETLIST) --work $(TWIDDLE_SIGN_WORK)

# Bad inputs: leg 0 expected with a positive difference, in the RTL
# assertions and in the netlist's twiddle word. Each proof must fail with
# status 1 (a miss).
selftest-twiddle-sign:
	folder=$(TWIDDLE_SIGN_WORK)/selftest
	mkdir -p $$folder

	sed 's/assert (!enable_q || negate_difference);/assert (!enable_q || !negate_difference);/' \
	  checks/twiddle_sign_invariant.sv > $$folder/positive_difference.sv
	grep -q "assert (!enable_q || !negate_difference);" $$folder/positive_difference.sv
	set -- python3 checks/twiddle_sign.py --proof rtl --invariant $$folder/positive_difference.sv --work $$folder/rtl
	$(call expect_status,1,twiddle_sign rtl with negate_difference expected low)
	grep -q "^twiddle_sign rtl: an assertion of positive_difference.sv fails after reset" $$folder/rtl/report.txt

	sed 's/{-magnitude_difference,/{magnitude_difference,/' checks/twiddle_sign_load.sv > $$folder/positive_difference_load.sv
	grep -q "{magnitude_difference," $$folder/positive_difference_load.sv
	set -- python3 checks/twiddle_sign.py --proof netlist --netlist $(TWIDDLE_SIGN_NETLIST) \
	  --load-model $$folder/positive_difference_load.sv --work $$folder/netlist
	$(call expect_status,1,twiddle_sign netlist with the difference not negated)
	grep -q "^twiddle_sign netlist: leg 0 twiddle D inputs differ" $$folder/netlist/report.txt
	echo "selftest-twiddle-sign PASS: both proofs failed on their bad inputs"
