import argparse
import struct
import zlib

import numpy


def read_png(path):
    data = open(path, 'rb').read()
    if data[:8] != b'\x89PNG\r\n\x1a\n':
        raise SystemExit(f'{path}: not a PNG file')
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IHDR':
            header = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace != 0:
        raise SystemExit(f'{path}: only 8-bit RGB or RGBA without interlace is read')
    raw = zlib.decompress(b''.join(chunks))
    stride = width * channels
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
        if kind == 1:
            line = line.copy()
            for index in range(channels, stride):
                line[index] = (line[index] + line[index - channels]) & 255
        elif kind == 2:
            line = (line + previous) & 255
        elif kind == 3:
            line = line.copy()
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                line[index] = (line[index] + ((left + previous[index]) >> 1)) & 255
        elif kind == 4:
            line = line.copy()
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                upper = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                estimate = left + upper - corner
                distances = (abs(estimate - left), abs(estimate - upper), abs(estimate - corner))
                choice = (left, upper, corner)[distances.index(min(distances))]
                line[index] = (line[index] + choice) & 255
        image[row] = line
        previous = line
    return image.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def write_palette_png(path, indices, palette):
    height, width = indices.shape
    raw = b''.join(b'\x00' + indices[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', header))
        handle.write(chunk(b'PLTE', palette.astype(numpy.uint8).tobytes()))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--factor', type=int, default=2)
    parser.add_argument('--colours', type=int, default=16)
    args = parser.parse_args()

    image = read_png(args.source).astype(numpy.float64)
    height = image.shape[0] // args.factor * args.factor
    width = image.shape[1] // args.factor * args.factor
    image = image[:height, :width].reshape(height // args.factor, args.factor, width // args.factor, args.factor, 3)
    image = image.mean(axis=(1, 3))

    # Palette from the most frequent colours of a coarse histogram.
    coarse = (image // 32).astype(numpy.int32)
    keys = coarse[:, :, 0] * 64 + coarse[:, :, 1] * 8 + coarse[:, :, 2]
    values, counts = numpy.unique(keys, return_counts=True)
    chosen = values[numpy.argsort(-counts)[:args.colours]]
    palette = numpy.stack([(chosen // 64) * 32 + 16, ((chosen // 8) % 8) * 32 + 16, (chosen % 8) * 32 + 16], axis=1)
    distance = ((image[:, :, None, :] - palette[None, None, :, :]) ** 2).sum(axis=3)
    write_palette_png(args.target, distance.argmin(axis=2), palette)


if __name__ == '__main__':
    main()
