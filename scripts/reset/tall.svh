// Register bus of the tall derivative

`define RESET_ID_VALUE 32'h4954_5456
