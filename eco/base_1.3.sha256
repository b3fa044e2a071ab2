# routed DEF of release 1.3, built from 164af89 in a clean clone by make signoff, then sha256sum build/layout/final.def
212dc926e6a526fcd5b19a3aea7b9f3ecfcb12f5e6a6f77a7084ba2bbb8351ab  build/layout/final.def
