# Bad input for the ECO stage's base check: runs/handoff_manifest.txt of Release 2.0 with the database's
# checksum changed in its last digit, so that no base can match it
# make handoff FLOW_DIR=build/flow HANDOFF_DIR=build/flow/../handoff (flow/handoff.mk)
# from final.odb 4a158f478d019f660cd6f2bd67293c33197ed748e57869c10049c0a976951bd0
# file, bytes, sha256
fhc_slice.gds 143128024 85e50b3a6946eefdc8e9d60c8e9956f54eb54ea5775876121d6b6a62b728ef96
fhc_slice.lef 40948 3ea0b077fffa2b4007d624c5612f0af3d35a2086a8eb4001305917eb895a6425
fhc_slice.v 30761460 876b6166fd4bebdde15633f757801d04399fd32a24fd7134df74bebcc6092ce0
fhc_slice_FF.spef 147994246 56c462c6f3d4176d432a0b6c689f82b1fa0d1e49e9ef7e6f0774c55dbcee0bfa
fhc_slice_FF_early.lib 190022 ab9cb0d1a034805aebb7de527822c1f69dc98500a9c7bfaf05afdd0bdcce55d2
fhc_slice_FF_late.lib 190020 9c9905085c519eeeaad4e0f9556fb04586342a90ad9205ac9af971f9440e097c
fhc_slice_SS.spef 147994246 56c462c6f3d4176d432a0b6c689f82b1fa0d1e49e9ef7e6f0774c55dbcee0bfa
fhc_slice_SS_early.lib 190396 e76eb3ae9b0db08ad9c74356a6437d44b1a212ffcfd14d666669dad45384849f
fhc_slice_SS_late.lib 190394 380417d7ae87121bfaafcd11db839b05bb6e8fbbbb24e6b3c9d1faefaf2b5f67
fhc_slice_TT.spef 147994246 56c462c6f3d4176d432a0b6c689f82b1fa0d1e49e9ef7e6f0774c55dbcee0bfa
fhc_slice_electrical.sdc 841 6b6a2d2bbf6754c3279a2d17368565b990d3a48749009824f0ac675180427a67
fhc_slice_func.sdc 4866 fd153e67106be1144c0a63e84aa1c4de8150a4f68a7a4ef35462a198b8cabd3d
fhc_slice_shift.sdc 4129 5045c7bd439622607c8c7b0ffae925e798af5e6a0516f0a3a2a4ec022db14f71
fhc_slice_top_func.sdc 1920 edc3fc8c167ad97d3d9b6b0134494566a3f91834c11829f098761f63f5439518
