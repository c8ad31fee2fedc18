# Floorplan of tdf with planted faults, for the floorplan check.
# Pool bank 5 is mirrored about the x axis, context bank 3 stands in the
# notch, lane0_valid is on the south edge, qstat_valid is on M7 and the
# lane pins sit far below the middle of the west edge. The case holds only
# the outline, the RAMs and eight pins, so the rules on rows, cells, supplies
# and scan fail on it as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 373680 0 ) ( 373680 186840 ) ( 186840 186840 ) ( 186840 373680 ) ( 0 373680 ) ;
COMPONENTS 24 ;
    - u_context_pipe/g_bank\[0\].u_bank/u_macro fakeram7_256x128 + FIXED ( 1080 21072 ) FN ;
    - u_context_pipe/g_bank\[1\].u_bank/u_macro fakeram7_256x128 + FIXED ( 50382 21072 ) N ;
    - u_context_pipe/g_bank\[2\].u_bank/u_macro fakeram7_256x128 + FIXED ( 1080 63072 ) FN ;
    - u_context_pipe/g_bank\[3\].u_bank/u_macro fakeram7_256x128 + FIXED ( 226840 226840 ) N ;
    - u_link_store/g_bank\[0\].u_bank/u_macro fakeram7_256x32 + FIXED ( 157140 21072 ) FN ;
    - u_link_store/g_bank\[1\].u_bank/u_macro fakeram7_256x32 + FIXED ( 181548 21072 ) N ;
    - u_link_store/g_bank\[2\].u_bank/u_macro fakeram7_256x32 + FIXED ( 157140 63072 ) FN ;
    - u_link_store/g_bank\[3\].u_bank/u_macro fakeram7_256x32 + FIXED ( 181548 63072 ) N ;
    - u_pool_store/g_bank\[0\].u_bank/u_macro fakeram7_256x128 + FIXED ( 89208 204576 ) FN ;
    - u_pool_store/g_bank\[10\].u_bank/u_macro fakeram7_256x128 + FIXED ( 207468 129744 ) FN ;
    - u_pool_store/g_bank\[11\].u_bank/u_macro fakeram7_256x128 + FIXED ( 256770 129744 ) N ;
    - u_pool_store/g_bank\[12\].u_bank/u_macro fakeram7_256x128 + FIXED ( 290034 87744 ) FN ;
    - u_pool_store/g_bank\[13\].u_bank/u_macro fakeram7_256x128 + FIXED ( 339336 87744 ) N ;
    - u_pool_store/g_bank\[14\].u_bank/u_macro fakeram7_256x128 + FIXED ( 290034 129744 ) FN ;
    - u_pool_store/g_bank\[15\].u_bank/u_macro fakeram7_256x128 + FIXED ( 339336 129744 ) N ;
    - u_pool_store/g_bank\[1\].u_bank/u_macro fakeram7_256x128 + FIXED ( 138510 204576 ) N ;
    - u_pool_store/g_bank\[2\].u_bank/u_macro fakeram7_256x128 + FIXED ( 89208 246576 ) FN ;
    - u_pool_store/g_bank\[3\].u_bank/u_macro fakeram7_256x128 + FIXED ( 138510 246576 ) N ;
    - u_pool_store/g_bank\[4\].u_bank/u_macro fakeram7_256x128 + FIXED ( 89208 288576 ) FN ;
    - u_pool_store/g_bank\[5\].u_bank/u_macro fakeram7_256x128 + FIXED ( 138510 288576 ) FS ;
    - u_pool_store/g_bank\[6\].u_bank/u_macro fakeram7_256x128 + FIXED ( 89208 330576 ) FN ;
    - u_pool_store/g_bank\[7\].u_bank/u_macro fakeram7_256x128 + FIXED ( 138510 330576 ) N ;
    - u_pool_store/g_bank\[8\].u_bank/u_macro fakeram7_256x128 + FIXED ( 207468 87744 ) FN ;
    - u_pool_store/g_bank\[9\].u_bank/u_macro fakeram7_256x128 + FIXED ( 256770 87744 ) N ;
END COMPONENTS
PINS 8 ;
    - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 20000 200 ) N ;
    - lane0_ready + NET lane0_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 50000 ) N ;
    - lane1_valid + NET lane1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 50192 ) N ;
    - m_axi_rdata[0] + NET m_axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 120012 200 ) N ;
    - m_axi_arvalid + NET m_axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 100012 200 ) N ;
    - db_valid + NET db_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 40012 200 ) N ;
    - pick_valid + NET pick_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 188852 186640 ) N ;
    - qstat_valid + NET qstat_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -200 ) ( 12 200 ) + FIXED ( 186640 188856 ) N ;
END PINS
END DESIGN
