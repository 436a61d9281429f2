stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth,0.038,0,0.010,,,9642,synth_first.rst
synth,0.017,0,0.021,,,9526,synth_first.rst
synth,0.094,0,0.021,,,9433,synth_first.rst
place,0.016,0,,,,7718,place_lanes6.rst
repair,0.0075,0,0.010,,,8018,cts_first.rst
route,-1.041,-286.055,-0.118,0,0,8581,route_first.rst
repair,0.0176,0,0.010,,,7981,cts_first.rst
route,-0.028,-0.546,-0.019,0,0,8018,route_tree_first.rst
final,0.0319,0,0.0012,0,0,7981,signoff_first.rst
place,0.0425,0,,,,7774,signoff_fixes.rst
repair,0.0157,0,0.010,,,7941,signoff_fixes.rst
route,-0.0207,-0.3478,0.0049,0,0,7941,signoff_second.rst
final,0.0291,0,-0.0074,0,0,7942,signoff_second.rst
route,-0.027,-0.3905,0.0049,0,0,7941,signoff_third.rst
final,0.0280,0,-0.00505,0,0,7942,signoff_third.rst
route,-0.027,-0.3905,0.0049,0,0,7941,signoff_fourth.rst
final,0.0245,0,0.0096,0,0,7950,signoff_fourth.rst
final,0.0245,0,0.0096,0,0,7950,signoff_fourth.rst
route,-0.027,-0.3905,0.0049,0,0,7941,signoff_fifth.rst
final,0.0278,0,0.0089,0,30588,7949,signoff_fifth.rst
route,-0.027,-0.3905,0.0049,0,0,7941,signoff_sixth.rst
final,0.0278,0,0.0089,0,0,7949,signoff_sixth.rst
place,0.0131,0,,,,7787,vxc_tall_place.rst
repair,0.0159,0,0.0097,,,7981,vxc_tall_place.rst
route,-0.0122,-0.0442,-0.0063,0,0,,vxc_tall_first_route.rst
final,0.0328,0,-0.0037,0,,,vxc_tall_first_route.rst
final,0.0058,0,0.0083,0,0,7990,signoff_seventh.rst
final,0.0033,0,0.0086,0,0,7990,signoff_eighth.rst
final,0.0305,0,-0.0041,0,0,7976,signoff_eighth.rst
final,0.0033,0,0.0086,0,0,7990,signoff_ninth.rst
final,0.0255,0,0.0083,0,0,7977,signoff_ninth.rst
place,-0.0167,-0.0181,,,,8259,load_rate_place.rst
place,-0.0060,-0.0103,,,,8246,load_rate_place.rst
repair,0.0088,0,,,,,load_rate_place.rst
repair,0.0081,0,,,,,load_rate_place.rst
groute,-0.0277,-0.4546,0.0014,0,,,load_rate_place.rst
groute,-0.0145,-0.2601,0.0022,0,,,load_rate_place.rst
place,-0.0598,-0.4437,,,,8279,load_rate_place.rst
place,-0.0322,-0.3441,,,,8300,load_rate_place.rst
repair,0.0179,0,,,,,load_rate_place.rst
repair,0.0204,0,,,,,load_rate_place.rst
groute,-0.0332,-0.7718,0.0038,0,,,load_rate_place.rst
groute,-0.0345,-0.6073,-0.0053,0,,,load_rate_place.rst
place,-0.0474,-0.6517,,,,8274,load_rate_place.rst
groute,0.0118,0.0,0.0100,0,,,load_rate_place.rst
groute,0.0111,0.0,0.0101,0,,,load_rate_place.rst
final,0.0239,0,0.0050,0,0,8531,signoff_tenth.rst
final,0.0239,0,0.0050,0,0,8531,signoff_eleventh.rst
final,0.0143,0,0.0094,0,0,8537,signoff_twelfth.rst
final,0.0213,0,0.0061,0,0,8502,signoff_twelfth.rst
