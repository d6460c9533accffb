import pya

# the full-size picture is over a megabyte, mostly the texture of the cells
image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
small.setText("Comment", comment)
if not small.save(target):
    raise RuntimeError("cannot write " + target)
