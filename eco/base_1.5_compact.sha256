# routed DEF of the compact derivative of release 1.5, built from 0c60ddd in a clean clone by make signoff (release run R7), then sha256sum build/layout_compact/final.def
b51a452b8079af76a7ccb72ae25605883003505c3856c5a6542d1da70b988546  build/layout_compact/final.def
