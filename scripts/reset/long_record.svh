// Register bus of the long-record derivative

`define RESET_ADDRESS_WIDTH 18
`define RESET_ID_VALUE 32'h4954_5454
