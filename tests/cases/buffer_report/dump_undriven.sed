s/^pin logic Y OUTPUT$/pin logic Y INPUT/
