# routed DEF of the compact derivative of release 1.4, built from 63b2cca in a clean clone by make signoff, then sha256sum build/layout_compact/final.def
5e2d7abea4432def145eb69b43aa140f350218e67165eff617e0285acb45d522  build/layout_compact/final.def
