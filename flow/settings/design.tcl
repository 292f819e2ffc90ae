# Design settings

set design_top itt
set signal_layers Metal1-Metal5

# Resistance of one cut, in ohms, from the kit's technology LEF
set via_resistance {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}
