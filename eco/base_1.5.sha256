# routed DEF of the base outline of release 1.5, built from 0c60ddd in a clean clone by make signoff (release run R7), then sha256sum build/layout/final.def
20b28dced505d0af533d13eaaa57b3962b4ec8f637de3befa658b1bcced7fafd  build/layout/final.def
