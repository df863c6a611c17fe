run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_serial_crc,detailed placement,-1767.2,-56731.3,,,,9484
place_matrix_crc,detailed placement,-154.4,-914.3,,,,9948
place_band_free,detailed placement,8.3,0.0,,,,9967
