# Scan chain cut at one flop
# Ties the scan input of the first chained scan flop in the netlist low, so
# that its chain shifts only zeros from there on. The spare flops' scan
# inputs, on nets named spare_*, are in no chain and are passed over.
0,/\.SCD(\([^s)][^)]*\|s[^p)][^)]*\))/s//.SCD(1'b0)/
