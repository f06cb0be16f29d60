7f65cc9a38e7766cc576f50700a83593b30b53bc1ab4934a78fc160a76331c90  build/cpr_tile/7_final.def
09fa952b89d006c8c613e71c110108ec750ffad983f4d447b1868a1a302e7fa5  build/azalea_cpr/7_base.def
