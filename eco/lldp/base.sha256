# final DEFs of release 1.2 (commit 62ac29a, 8 threads), run record 017
1f19e8c38cfed83b9b7290e6c0f1d67faab7d2806256769ad7fe80c676976b29  build/nac_slice/final/final.def
64253812e26fa6567499aa012285bae74b2cf762dc570d3be938c0cb6125844b  build/nac_top/final/final.def
