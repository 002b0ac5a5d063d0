# Bad input for the ECO stage's base check: runs/handoff_manifest.txt of Release 1.3 with the database's
# checksum changed in its last digit, so that no base can match it
# make handoff FLOW_DIR=build/flow HANDOFF_DIR=build/flow/../handoff (flow/handoff.mk)
# from final.odb c5c48d867f0005ffacc96451c70e50d230ded51286fe136183c1b05dc82221a0
# file, bytes, sha256
fhc_slice.gds 141032936 fac427b9bc79149f3d913434b649df6b91386bdc2bc426bdb976c44010e62bf3
fhc_slice.lef 40948 3ea0b077fffa2b4007d624c5612f0af3d35a2086a8eb4001305917eb895a6425
fhc_slice.v 30846191 7bb757e7d41630a86556b25a1ec6e63474b98d6fa815720adef70d2d0fac1a6d
fhc_slice_FF.spef 145507320 8aad0110e82e691c2db577331aad00d2075b31f66c4636d2894821eda60602be
fhc_slice_FF_early.lib 189973 eb7fa8a855dac4962529ede85e88eeb38eb014d1705582b84ae2b45fe837ca3f
fhc_slice_FF_late.lib 189971 1352c4dda3346fe69ec050ee8ad4f74f83d8436a63ea9746f877fbbf1cac2c08
fhc_slice_SS.spef 145507320 8aad0110e82e691c2db577331aad00d2075b31f66c4636d2894821eda60602be
fhc_slice_SS_early.lib 190501 baba40d54d709e87939e18c4a1a5b142da0d690d5bad89514eff2b6cf49868bd
fhc_slice_SS_late.lib 190499 aef9410104ba723b5216e2b97f7814cd552733d9ed55d3812bf171ad618d9dcd
fhc_slice_TT.spef 145507320 8aad0110e82e691c2db577331aad00d2075b31f66c4636d2894821eda60602be
fhc_slice_electrical.sdc 841 6b6a2d2bbf6754c3279a2d17368565b990d3a48749009824f0ac675180427a67
fhc_slice_func.sdc 4866 fd153e67106be1144c0a63e84aa1c4de8150a4f68a7a4ef35462a198b8cabd3d
fhc_slice_shift.sdc 4129 5045c7bd439622607c8c7b0ffae925e798af5e6a0516f0a3a2a4ec022db14f71
fhc_slice_top_func.sdc 1920 edc3fc8c167ad97d3d9b6b0134494566a3f91834c11829f098761f63f5439518
