u_rx_path.u_correct.corrected_q\[14\]$_DFFE_PP_/SI
