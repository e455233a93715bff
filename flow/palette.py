import sys

import pya

if "picture" not in globals():
    sys.exit("palette: -rd picture=... is missing")

# An indexed copy with 256 colours takes a fifth of the size, and the
# layout's few colours come through unchanged.
image = pya.QImage(picture)
if image.isNull():
    sys.exit(f"palette: cannot read {picture}")
indexed = image.convertToFormat(pya.QImage.Format_Indexed8)
if not indexed.save(picture, "PNG"):
    sys.exit(f"palette: cannot write {picture}")
print(f"palette: {picture} with {indexed.colorCount} colours")
