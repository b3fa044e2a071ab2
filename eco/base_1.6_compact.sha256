# routed DEF of the compact derivative of release 1.6, built from ca891cc in a clone by make signoff (release run R8), then sha256sum build/layout_compact/final.def
9f694453e27a7cb05f678f72c50baddf49c88f5b6116eec093cab5db7ef89156  build/layout_compact/final.def
