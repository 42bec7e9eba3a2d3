s/assign command_flip = command & ~(command_wait & ~command_sent);/assign command_flip = command;/
