# Setup of phy_rx_data[0] at the slow corner set to 0 for both transitions
/pin("phy_rx_data\[0\]")/,/^    }/{
  /timing_type : setup_rising/,/^      }/s/values("[^"]*")/values("0.00000")/
}
