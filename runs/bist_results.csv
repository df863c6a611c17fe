commit,design,run,plant,instance,type,result,other_macros,bist_fail,cycles,accesses,verdict
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[0].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[0].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[1].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[1].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[2].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[2].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[3].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[3].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[4].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[4].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[0].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[1].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[2].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[3].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.g_bank[4].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.u_tag0.u_macro,fakeram_256x64,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_store.u_tag1.u_macro,fakeram_256x64,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_pattern.g_stim[0].u_stim.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_pattern.g_stim[1].u_stim.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_pattern.g_stim[2].u_stim.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_pattern.g_stim[3].u_stim.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,test=bist_results,none,u_pattern.u_sig.u_macro,fakeram_256x64,PASS,21 of 21 PASS,00000000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=0",0:w11.b3=0,u_store.g_bank[0].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000001,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=1",1:w48.b16=1,u_store.g_bank[0].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000002,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=2",2:w85.b29=0,u_store.g_bank[1].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000004,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=3",3:w122.b42=1,u_store.g_bank[1].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000008,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=4",4:w159.b55=0,u_store.g_bank[2].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000010,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=5",5:w196.b68=1,u_store.g_bank[2].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000020,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=6",6:w233.b81=0,u_store.g_bank[3].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000040,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=7",7:w14.b94=1,u_store.g_bank[3].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000080,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=8",8:w51.b107=0,u_store.g_bank[4].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000100,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=9",9:w88.b120=1,u_store.g_bank[4].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000200,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=10",10:w125.b5=0,u_store.g_bank[0].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00000400,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=11",11:w162.b18=1,u_store.g_bank[1].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00000800,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=12",12:w199.b31=0,u_store.g_bank[2].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00001000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=13",13:w236.b12=1,u_store.g_bank[3].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00002000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=14",14:w17.b25=0,u_store.g_bank[4].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00004000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=15",15:w54.b6=1,u_store.u_tag0.u_macro,fakeram_256x64,FAIL,21 of 21 PASS,00008000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=16",16:w91.b19=0,u_store.u_tag1.u_macro,fakeram_256x64,FAIL,21 of 21 PASS,00010000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=17",17:w128.b96=1,u_pattern.g_stim[0].u_stim.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00020000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=18",18:w165.b109=0,u_pattern.g_stim[1].u_stim.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00040000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=19",19:w202.b122=1,u_pattern.g_stim[2].u_stim.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00080000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=20",20:w239.b7=0,u_pattern.g_stim[3].u_stim.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00100000,2580,2560,PASS
ed44022+changes,rtl,"test=bist_plant,plant=21",21:w20.b20=1,u_pattern.u_sig.u_macro,fakeram_256x64,FAIL,21 of 21 PASS,00200000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[0].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[0].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[1].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[1].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[2].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[2].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[3].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[3].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[4].u_bank.u_data0.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[4].u_bank.u_data1.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[0].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[1].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[2].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[3].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.g_bank[4].u_bank.u_check.u_macro,fakeram7_256x32,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.u_tag0.u_macro,fakeram_256x64,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_store.u_tag1.u_macro,fakeram_256x64,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_pattern.g_stim[0].u_stim.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_pattern.g_stim[1].u_stim.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_pattern.g_stim[2].u_stim.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_pattern.g_stim[3].u_stim.u_macro,fakeram_256x128,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,test=bist_results,none,u_pattern.u_sig.u_macro,fakeram_256x64,PASS,21 of 21 PASS,00000000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=0",0:w11.b3=0,u_store.g_bank[0].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000001,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=1",1:w48.b16=1,u_store.g_bank[0].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000002,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=2",2:w85.b29=0,u_store.g_bank[1].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000004,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=3",3:w122.b42=1,u_store.g_bank[1].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000008,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=4",4:w159.b55=0,u_store.g_bank[2].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000010,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=5",5:w196.b68=1,u_store.g_bank[2].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000020,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=6",6:w233.b81=0,u_store.g_bank[3].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000040,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=7",7:w14.b94=1,u_store.g_bank[3].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000080,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=8",8:w51.b107=0,u_store.g_bank[4].u_bank.u_data0.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000100,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=9",9:w88.b120=1,u_store.g_bank[4].u_bank.u_data1.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00000200,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=10",10:w125.b5=0,u_store.g_bank[0].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00000400,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=11",11:w162.b18=1,u_store.g_bank[1].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00000800,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=12",12:w199.b31=0,u_store.g_bank[2].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00001000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=13",13:w236.b12=1,u_store.g_bank[3].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00002000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=14",14:w17.b25=0,u_store.g_bank[4].u_bank.u_check.u_macro,fakeram7_256x32,FAIL,21 of 21 PASS,00004000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=15",15:w54.b6=1,u_store.u_tag0.u_macro,fakeram_256x64,FAIL,21 of 21 PASS,00008000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=16",16:w91.b19=0,u_store.u_tag1.u_macro,fakeram_256x64,FAIL,21 of 21 PASS,00010000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=17",17:w128.b96=1,u_pattern.g_stim[0].u_stim.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00020000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=18",18:w165.b109=0,u_pattern.g_stim[1].u_stim.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00040000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=19",19:w202.b122=1,u_pattern.g_stim[2].u_stim.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00080000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=20",20:w239.b7=0,u_pattern.g_stim[3].u_stim.u_macro,fakeram_256x128,FAIL,21 of 21 PASS,00100000,2580,2560,PASS
658dd84,6_final.v sha256:06128ae4b32c,"test=bist_plant,plant=21",21:w20.b20=1,u_pattern.u_sig.u_macro,fakeram_256x64,FAIL,21 of 21 PASS,00200000,2580,2560,PASS
