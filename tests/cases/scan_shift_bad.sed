# Scan chain cut at one flop
# Ties the scan input of the first scan flop in the netlist low, so that its
# chain shifts only zeros from there on.
0,/\.SCD([^)]*)/s/\.SCD([^)]*)/.SCD(1'b0)/
