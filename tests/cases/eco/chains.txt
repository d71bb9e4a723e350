# ===========================================================================
# chains.txt  Scan chain list of the ECO check tests
# ===========================================================================
# chain index, length, inverting; then its flops from scan_in to scan_out
chain 0 3 1
f0
f1
f2
chain 1 2 0
g0
g1
