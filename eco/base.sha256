ebe0a56ebf80abb6fe5af676fcd7e8e685a8d24e08cabcb37f15bf0325dcb8d0  build/cpr_tile/7_final.def
6e64011a7be12475d79a9400a669fc9a975c1c41e9017b2fd9758f4d1d507756  build/azalea_cpr/7_base.def
