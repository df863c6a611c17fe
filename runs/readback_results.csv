commit,design,run,core,case,plant,outcome,state,status,clamp,lost,ecc_corrected,beats_unlike_image,verdict
ed44022+changes,rtl,"test=readback,case=services,core=0",0,clean,none,ADMIT,00000080,00000001,0000,0,0,0,PASS
ed44022+changes,rtl,"test=readback,case=services,core=0",0,readback_mismatch,beat97.b37,LOST,000003c9,00004001,0111,1,0,0,PASS
ed44022+changes,rtl,"test=readback,case=services,core=0",0,double_bit,u_store.g_bank[0].u_bank.u_data0.u_macro.w29.b3+b41,LOST,000003c9,00007001,0111,1,0,1,PASS
ed44022+changes,rtl,"test=readback,case=services,core=1",1,clean,none,ADMIT,00000090,00000001,0000,0,0,0,PASS
ed44022+changes,rtl,"test=readback,case=services,core=1",1,readback_mismatch,beat408.b37,LOST,000003d9,00004001,0111,1,0,0,PASS
ed44022+changes,rtl,"test=readback,case=services,core=1",1,double_bit,u_store.g_bank[1].u_bank.u_data0.u_macro.w90.b72+b108,LOST,000003d9,00007001,0111,1,0,1,PASS
ed44022+changes,rtl,"test=readback,case=services,core=2",2,clean,none,ADMIT,000000a0,00000001,0000,0,0,0,PASS
ed44022+changes,rtl,"test=readback,case=services,core=2",2,readback_mismatch,beat719.b37,LOST,000003e9,00004001,0111,1,0,0,PASS
ed44022+changes,rtl,"test=readback,case=services,core=2",2,double_bit,u_store.g_bank[2].u_bank.u_data1.u_macro.w151.b13+b47,LOST,000003e9,00007001,0111,1,0,1,PASS
ed44022+changes,rtl,"test=readback,case=services,core=3",3,clean,none,ADMIT,000000b0,00000001,0000,0,0,0,PASS
ed44022+changes,rtl,"test=readback,case=services,core=3",3,readback_mismatch,beat1030.b37,LOST,000003f9,00004001,0111,1,0,0,PASS
ed44022+changes,rtl,"test=readback,case=services,core=3",3,double_bit,u_store.g_bank[4].u_bank.u_data1.u_macro.w84.b82+b114,LOST,000003f9,00007001,0111,1,0,1,PASS
ed44022+changes,rtl,"test=readback,case=syndrome",2,syndrome_sweep,bank1.w0-151.lanes0-3,LOST,000003e9,00007001,0111,1,0,152,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=0",0,clean,none,ADMIT,00000080,00000001,0000,0,0,0,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=0",0,readback_mismatch,beat97.b37,LOST,000003c9,00004001,0111,1,0,0,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=0",0,double_bit,u_store.g_bank[0].u_bank.u_data0.u_macro.w29.b3+b41,LOST,000003c9,00007001,0111,1,0,1,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=1",1,clean,none,ADMIT,00000090,00000001,0000,0,0,0,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=1",1,readback_mismatch,beat408.b37,LOST,000003d9,00004001,0111,1,0,0,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=1",1,double_bit,u_store.g_bank[1].u_bank.u_data0.u_macro.w90.b72+b108,LOST,000003d9,00007001,0111,1,0,1,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=2",2,clean,none,ADMIT,000000a0,00000001,0000,0,0,0,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=2",2,readback_mismatch,beat719.b37,LOST,000003e9,00004001,0111,1,0,0,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=2",2,double_bit,u_store.g_bank[2].u_bank.u_data1.u_macro.w151.b13+b47,LOST,000003e9,00007001,0111,1,0,1,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=3",3,clean,none,ADMIT,000000b0,00000001,0000,0,0,0,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=3",3,readback_mismatch,beat1030.b37,LOST,000003f9,00004001,0111,1,0,0,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=services,core=3",3,double_bit,u_store.g_bank[4].u_bank.u_data1.u_macro.w84.b82+b114,LOST,000003f9,00007001,0111,1,0,1,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=readback,case=syndrome",2,syndrome_sweep,bank1.w0-151.lanes0-3,LOST,000003e9,00007001,0111,1,0,152,PASS
