# Take the port tim_turn out of the netlist's header
/^    tim_turn,$/d
/^ input tim_turn;$/d
