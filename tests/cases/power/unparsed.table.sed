# an instance line cut short
s/^\(_000001_\t[^\t]*\t[^\t]*\)\t.*/\1/
