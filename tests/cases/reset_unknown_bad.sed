# Bus state machine without its reset
# Holds the state of the register bus slave in reset instead of clearing it,
# so that it stays unknown and the readies follow.
0,/state <= IDLE;/s/state <= IDLE;/state <= state;/
