import pya

# a palette of 256 colours keeps the picture small enough for the README
image = pya.QImage(source)
image = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not image.save(target, "PNG", 9):
    raise RuntimeError(f"cannot write {target}")
