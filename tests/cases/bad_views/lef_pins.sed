# phy_tx_data[0] on M4 instead of M5, fab_rx_valid moved from the north edge to the east edge
/^  PIN phy_tx_data\[0\]$/,/^  END phy_tx_data\[0\]$/s/LAYER M5 ;/LAYER M4 ;/
/^  PIN fab_rx_valid$/,/^  END fab_rx_valid$/s/RECT .*/RECT  219.324 100.000 219.564 100.024 ;/
