# turns a level-1 stripe-store macro by 90 degrees in a placed DEF, which the floorplan check must refuse
# input: placed
# expect: u_stripe_store.u_ram1.u_macro is turned
s/^\( *- u_stripe_store\.u_ram1\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;/\1 E ;/
