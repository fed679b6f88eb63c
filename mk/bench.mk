.PHONY: entries

# the slice bench at ENTRIES 24 and 48, which signoff's bench cannot override
entries:
	python3 scripts/bench_entries.py --out build/entries
	python3 scripts/bench_entries.py --selftest --out build/entries
