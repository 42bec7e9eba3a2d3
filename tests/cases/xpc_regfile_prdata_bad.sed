# apb_prdata loaded on every pclk edge, with the word that the address decodes to outside a response
s/\.enable      (respond | ~rst_n),/.enable      (1'b1),/
s/apb_prdata <= response_data;/apb_prdata <= respond ? response_data : read_data;/
