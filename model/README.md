# Reference model and testbench cases

`natron_vca_model.py` computes what Natron-VCA delivers for one scan, from the
register writes and the four pixel streams: the drain records of every stripe,
the offset after each tile row and the class unit's records. It follows the
arithmetic of the specification bit for bit and has no notion of cycles.
`gen_cases.py` renders synthetic scans from a cell map and a true offset, runs
the model and writes one folder per case in `tests/cases/` in the format the
testbench reads.

Python 3.11 and numpy are all it needs.

    python3 model/gen_cases.py                  # rewrite every case (or name some)
    python3 model/natron_vca_model.py tests/cases/workload   # recompute a case from its hex files
    python3 -m pytest model -q                  # self-tests

The correlator grid width `N_SHIFT_X` is read from `rtl/vca_pkg.sv`, so the
cases must be regenerated when it changes.

## Cases

| case | what it covers |
|---|---|
| workload | conflict-free map, tracking on (`drift_k` 2), steady true offset (5/16, 4/16) px, three tile rows, `cand_all` 1 |
