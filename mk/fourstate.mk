.PHONY: fourstate

# the self-test must see the check fail on a valid flop without reset
fourstate:
	python3 scripts/fourstate.py --out build/fourstate
	python3 scripts/fourstate.py --selftest --out build/fourstate
