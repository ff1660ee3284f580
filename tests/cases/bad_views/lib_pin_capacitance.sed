# Pin capacitance of fab_rx_data[244] at the slow corner set to 0, so that its clock-to-output is read at the outside load alone
/pin("fab_rx_data\[244\]")/,/capacitance/s/capacitance : [0-9.]*;/capacitance : 0.0000;/
