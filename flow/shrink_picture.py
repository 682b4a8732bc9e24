"""Shrinks a layout picture by an integer factor, each pixel the mean of a square of the large one: drawn small,
the viewer leaves out cells under a pixel, so the small picture is drawn large and shrunk."""
import sys

import numpy
from klayout import lay


def main(source, target, factor):
    factor = int(factor)
    large = lay.PixelBuffer.read_png(source)
    width, height = large.width() // factor * factor, large.height() // factor * factor
    pixels = numpy.array([[large.pixel(x, y) for x in range(width)] for y in range(height)], dtype=numpy.uint32)
    channels = numpy.stack([(pixels >> shift) & 0xFF for shift in (16, 8, 0)], axis=-1).astype(numpy.float64)
    shrunk = channels.reshape(height // factor, factor, width // factor, factor, 3).mean(axis=(1, 3)).round().astype(numpy.uint32)
    small = lay.PixelBuffer(width // factor, height // factor)
    for y in range(height // factor):
        for x in range(width // factor):
            red, green, blue = (int(value) for value in shrunk[y, x])
            small.set_pixel(x, y, 0xFF000000 | (red << 16) | (green << 8) | blue)
    small.write_png(target)


if __name__ == "__main__":
    main(*sys.argv[1:])
