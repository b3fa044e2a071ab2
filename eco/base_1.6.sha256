# routed DEF of the base outline of release 1.6, built from ca891cc in a clone by make signoff (release run R8), then sha256sum build/layout/final.def
fe4e8d048ee361e3f15712c567fcf4daeac4031cd266a9157899524d812477c7  build/layout/final.def
