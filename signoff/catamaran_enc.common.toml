# ============================================================================
# catamaran_enc.common.toml
# Sign-off settings shared by every release
# ============================================================================

# Seven-metal technology, written at build time by flow/trim_technology.tcl
[platform]
lef = ["build/tech/asap7_tech_7m.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan, added by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset request, synchronized by two flip-flops on the core clock"

# Ports that the specification gives no functional-mode budget: clocks, reset
# and scan. They get the same driver and load as the data ports.
[[timing.port]]
name    = ["clk", "rst_n", "scan_clk", "scan_in*", "scan_out*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Output lanes that no beat can reach
[[allow]]
what   = "constant_output"
names  = [
         "hdr_data[1023]", "hdr_data[1022]", "hdr_data[1021]", "hdr_data[1020]", "hdr_data[1019]", "hdr_data[1018]", "hdr_data[1017]", "hdr_data[1016]",
         "hdr_data[1015]", "hdr_data[1014]", "hdr_data[1013]", "hdr_data[1012]", "hdr_data[1011]", "hdr_data[1010]", "hdr_data[1009]", "hdr_data[1008]",
         "hdr_data[1007]", "hdr_data[1006]", "hdr_data[1005]", "hdr_data[1004]", "hdr_data[1003]", "hdr_data[1002]", "hdr_data[1001]", "hdr_data[1000]",
         "hdr_data[999]", "hdr_data[998]", "hdr_data[997]", "hdr_data[996]", "hdr_data[995]", "hdr_data[994]", "hdr_data[993]", "hdr_data[992]",
         "hdr_data[991]", "hdr_data[990]", "hdr_data[989]", "hdr_data[988]", "hdr_data[987]", "hdr_data[986]", "hdr_data[985]", "hdr_data[984]",
         "hdr_data[983]", "hdr_data[982]", "hdr_data[981]", "hdr_data[980]", "hdr_data[979]", "hdr_data[978]", "hdr_data[977]", "hdr_data[976]",
         "hdr_data[975]", "hdr_data[974]", "hdr_data[973]", "hdr_data[972]", "hdr_data[971]", "hdr_data[970]", "hdr_data[969]", "hdr_data[968]",
         "hdr_data[967]", "hdr_data[966]", "hdr_data[965]", "hdr_data[964]", "hdr_data[963]", "hdr_data[962]", "hdr_data[961]", "hdr_data[960]",
         "hdr_data[959]", "hdr_data[958]", "hdr_data[957]", "hdr_data[956]", "hdr_data[955]", "hdr_data[954]", "hdr_data[953]", "hdr_data[952]",
         "hdr_data[951]", "hdr_data[950]", "hdr_data[949]", "hdr_data[948]", "hdr_data[947]", "hdr_data[946]", "hdr_data[945]", "hdr_data[944]",
         "hdr_data[943]", "hdr_data[942]", "hdr_data[941]", "hdr_data[940]", "hdr_data[939]", "hdr_data[938]", "hdr_data[937]", "hdr_data[936]",
         "hdr_data[935]", "hdr_data[934]", "hdr_data[933]", "hdr_data[932]", "hdr_data[931]", "hdr_data[930]", "hdr_data[929]", "hdr_data[928]",
         "hdr_data[927]", "hdr_data[926]", "hdr_data[925]", "hdr_data[924]", "hdr_data[923]", "hdr_data[922]", "hdr_data[921]", "hdr_data[920]",
         "hdr_data[919]", "hdr_data[918]", "hdr_data[917]", "hdr_data[916]", "hdr_data[915]", "hdr_data[914]", "hdr_data[913]", "hdr_data[912]",
         "hdr_data[911]", "hdr_data[910]", "hdr_data[909]", "hdr_data[908]", "hdr_data[907]", "hdr_data[906]", "hdr_data[905]", "hdr_data[904]",
         "hdr_data[903]", "hdr_data[902]", "hdr_data[901]", "hdr_data[900]", "hdr_data[899]", "hdr_data[898]", "hdr_data[897]", "hdr_data[896]",
         "hdr_data[895]", "hdr_data[894]", "hdr_data[893]", "hdr_data[892]", "hdr_data[891]", "hdr_data[890]", "hdr_data[889]", "hdr_data[888]",
         "hdr_data[887]", "hdr_data[886]", "hdr_data[885]", "hdr_data[884]", "hdr_data[883]", "hdr_data[882]", "hdr_data[881]", "hdr_data[880]",
         "hdr_data[879]", "hdr_data[878]", "hdr_data[877]", "hdr_data[876]", "hdr_data[875]", "hdr_data[874]", "hdr_data[873]", "hdr_data[872]",
         "hdr_data[871]", "hdr_data[870]", "hdr_data[869]", "hdr_data[868]", "hdr_data[867]", "hdr_data[866]", "hdr_data[865]", "hdr_data[864]",
         "hdr_data[863]", "hdr_data[862]", "hdr_data[861]", "hdr_data[860]", "hdr_data[859]", "hdr_data[858]", "hdr_data[857]", "hdr_data[856]",
         "hdr_data[855]", "hdr_data[854]", "hdr_data[853]", "hdr_data[852]", "hdr_data[851]", "hdr_data[850]", "hdr_data[849]", "hdr_data[848]",
         "hdr_data[847]", "hdr_data[846]", "hdr_data[845]", "hdr_data[844]", "hdr_data[843]", "hdr_data[842]", "hdr_data[841]", "hdr_data[840]",
         "hdr_data[839]", "hdr_data[838]", "hdr_data[837]", "hdr_data[836]", "hdr_data[835]", "hdr_data[834]", "hdr_data[833]", "hdr_data[832]",
         "hdr_data[831]", "hdr_data[830]", "hdr_data[829]", "hdr_data[828]", "hdr_data[827]", "hdr_data[826]", "hdr_data[825]", "hdr_data[824]",
         "hdr_data[823]", "hdr_data[822]", "hdr_data[821]", "hdr_data[820]", "hdr_data[819]", "hdr_data[818]", "hdr_data[817]", "hdr_data[816]",
         "hdr_data[815]", "hdr_data[814]", "hdr_data[813]", "hdr_data[812]", "hdr_data[811]", "hdr_data[810]", "hdr_data[809]", "hdr_data[808]",
         "hdr_data[807]", "hdr_data[806]", "hdr_data[805]", "hdr_data[804]", "hdr_data[803]", "hdr_data[802]", "hdr_data[801]", "hdr_data[800]",
         "hdr_data[799]", "hdr_data[798]", "hdr_data[797]", "hdr_data[796]", "hdr_data[795]", "hdr_data[794]", "hdr_data[793]", "hdr_data[792]",
         "hdr_data[791]", "hdr_data[790]", "hdr_data[789]", "hdr_data[788]", "hdr_data[787]", "hdr_data[786]", "hdr_data[785]", "hdr_data[784]",
         "hdr_data[783]", "hdr_data[782]", "hdr_data[781]", "hdr_data[780]", "hdr_data[779]", "hdr_data[778]", "hdr_data[777]", "hdr_data[776]",
         "hdr_data[775]", "hdr_data[774]", "hdr_data[773]", "hdr_data[772]", "hdr_data[771]", "hdr_data[770]", "hdr_data[769]", "hdr_data[768]",
         "hdr_data[767]", "hdr_data[766]", "hdr_data[765]", "hdr_data[764]", "hdr_data[763]", "hdr_data[762]", "hdr_data[761]", "hdr_data[760]",
         "hdr_data[759]", "hdr_data[758]", "hdr_data[757]", "hdr_data[756]", "hdr_data[755]", "hdr_data[754]", "hdr_data[753]", "hdr_data[752]",
         "hdr_data[751]", "hdr_data[750]", "hdr_data[749]", "hdr_data[748]", "hdr_data[747]", "hdr_data[746]", "hdr_data[745]", "hdr_data[744]",
         "hdr_data[743]", "hdr_data[742]", "hdr_data[741]", "hdr_data[740]", "hdr_data[739]", "hdr_data[738]", "hdr_data[737]", "hdr_data[736]",
         "hdr_data[735]", "hdr_data[734]", "hdr_data[733]", "hdr_data[732]", "hdr_data[731]", "hdr_data[730]", "hdr_data[729]", "hdr_data[728]",
         "hdr_data[727]", "hdr_data[726]", "hdr_data[725]", "hdr_data[724]", "hdr_data[723]", "hdr_data[722]", "hdr_data[721]", "hdr_data[720]",
         "hdr_data[719]", "hdr_data[718]", "hdr_data[717]", "hdr_data[716]", "hdr_data[715]", "hdr_data[714]", "hdr_data[713]", "hdr_data[712]",
         "hdr_data[711]", "hdr_data[710]", "hdr_data[709]", "hdr_data[708]", "hdr_data[707]", "hdr_data[706]", "hdr_data[705]", "hdr_data[704]",
         "hdr_data[703]", "hdr_data[702]", "hdr_data[701]", "hdr_data[700]", "hdr_data[699]", "hdr_data[698]", "hdr_data[697]", "hdr_data[696]",
         "hdr_data[695]", "hdr_data[694]", "hdr_data[693]", "hdr_data[692]", "hdr_data[691]", "hdr_data[690]", "hdr_data[689]", "hdr_data[688]",
         "hdr_data[687]", "hdr_data[686]", "hdr_data[685]", "hdr_data[684]", "hdr_data[683]", "hdr_data[682]", "hdr_data[681]", "hdr_data[680]",
         "hdr_data[679]", "hdr_data[678]", "hdr_data[677]", "hdr_data[676]", "hdr_data[675]", "hdr_data[674]", "hdr_data[673]", "hdr_data[672]",
         "hdr_data[671]", "hdr_data[670]", "hdr_data[669]", "hdr_data[668]", "hdr_data[667]", "hdr_data[666]", "hdr_data[665]", "hdr_data[664]",
         "hdr_data[663]", "hdr_data[662]", "hdr_data[661]", "hdr_data[660]", "hdr_data[659]", "hdr_data[658]", "hdr_data[657]", "hdr_data[656]",
         "hdr_bytes[7]"
]
reason = "the longest beat is 82 bytes, end-justified, so lanes 0 to 45 and the top bit of the byte count are always 0 and are tied off"
