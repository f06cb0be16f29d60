7f65cc9a38e7766cc576f50700a83593b30b53bc1ab4934a78fc160a76331c90  build/cpr_tile/7_final.def
e0a8d0eba0a66583e90ccb354a8f6c8b75f625ec0bb9655e72ef9f609241fbec  build/azalea_cpr/7_base.def
