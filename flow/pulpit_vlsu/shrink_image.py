import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, 'rb').read()
    position = 8
    header = None
    compressed = b''
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IHDR':
            header = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            compressed += body
        position += 12 + length
    width, height, depth, colour = header[:4]
    channels = {2: 3, 6: 4}[colour]
    if depth != 8:
        raise SystemExit('only 8-bit images are read')
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    raw = raw.reshape(height, width * channels + 1)
    image = numpy.zeros((height, width * channels), dtype=numpy.int32)
    previous = numpy.zeros(width * channels, dtype=numpy.int32)
    for y in range(height):
        kind = raw[y, 0]
        line = raw[y, 1:].astype(numpy.int32)
        if kind == 1:
            line = line.reshape(width, channels).cumsum(axis=0).reshape(-1) % 256
        elif kind == 2:
            line = (line + previous) % 256
        elif kind in (3, 4):
            out = numpy.zeros_like(line)
            for x in range(0, width * channels, channels):
                left = out[x - channels:x] if x else numpy.zeros(channels, dtype=numpy.int32)
                up = previous[x:x + channels]
                if kind == 3:
                    predictor = (left + up) // 2
                else:
                    corner = previous[x - channels:x] if x else numpy.zeros(channels, dtype=numpy.int32)
                    estimate = left + up - corner
                    distances = [abs(estimate - left), abs(estimate - up), abs(estimate - corner)]
                    predictor = numpy.where((distances[0] <= distances[1]) & (distances[0] <= distances[2]), left,
                                            numpy.where(distances[1] <= distances[2], up, corner))
                out[x:x + channels] = (line[x:x + channels] + predictor) % 256
            line = out
        image[y] = line
        previous = line
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b''.join(b'\0' + image[y].astype(numpy.uint8).tobytes() for y in range(height))
    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


# averaging blocks of pixels keeps cells that are too small to draw at the final size
source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = read_png(source)
height = image.shape[0] // factor * factor
width = image.shape[1] // factor * factor
blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
write_png(target, blocks.mean(axis=(1, 3)).round())
