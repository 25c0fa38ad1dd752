import pya

picture = pya.QImage(source)
picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(target)
