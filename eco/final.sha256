7f65cc9a38e7766cc576f50700a83593b30b53bc1ab4934a78fc160a76331c90  build/cpr_tile/7_final.def
87a9f89feab3801d9d283a4a936d24aa510392deb8a4e9ece6473eda022b7cc7  build/azalea_cpr/7_final.def
