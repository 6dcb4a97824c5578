import sys

from PIL import Image

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
picture = Image.open(source).convert("RGB")
height = round(picture.height * width / picture.width)
small = picture.resize((width, height), Image.LANCZOS).quantize(colors=64)
small.save(target, optimize=True)
