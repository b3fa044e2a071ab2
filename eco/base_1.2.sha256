# routed DEF of release 1.2, rebuilt from 2fe635c in a clean clone by make views, then sha256sum build/layout/final.def
52af18652bb06e780d2e8729ab5692bbc2893bbe2ee01e6ce35d7d2f6bf84c11  build/layout/final.def
