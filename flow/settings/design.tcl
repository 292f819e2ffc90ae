# Design settings

set design_top itt
set signal_layers Metal1-Metal5
