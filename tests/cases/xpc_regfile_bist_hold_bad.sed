s/assign command_hold = {reference_due & command_wait\[4\], 4'b0000};/assign command_hold = 5'b00000;/
