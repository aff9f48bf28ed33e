# packs a PPM screenshot into an 8-bit palette PNG; colours past the 256 most
# frequent take the nearest of those
import struct
import sys
import zlib

import numpy as np


def read_ppm(path):
    data = open(path, 'rb').read()
    fields = data.split(maxsplit=4)
    if fields[0] != b'P6' or int(fields[3]) != 255:
        sys.exit(f'{path}: not an 8-bit binary PPM')
    width, height = int(fields[1]), int(fields[2])
    pixels = np.frombuffer(fields[4][:width * height * 3], np.uint8)
    return pixels.reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))


def main(source, target):
    image = read_ppm(source)
    height, width, _ = image.shape
    colors, index, counts = np.unique(image.reshape(-1, 3), axis=0, return_inverse=True, return_counts=True)
    index = index.reshape(-1)
    kept = np.argsort(counts)[::-1][:256]
    palette = colors[kept].astype(np.int32)
    nearest = np.empty(len(colors), np.int64)
    for start in range(0, len(colors), 4096):
        block = colors[start:start + 4096].astype(np.int32)
        distance = ((block[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = distance.argmin(axis=1)
    indexed = nearest[index].astype(np.uint8).reshape(height, width)
    rows = np.hstack([np.zeros((height, 1), np.uint8), indexed])
    png = b'\x89PNG\r\n\x1a\n'
    png += chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0))
    png += chunk(b'PLTE', palette.astype(np.uint8).tobytes())
    png += chunk(b'IDAT', zlib.compress(rows.tobytes(), 9))
    png += chunk(b'IEND', b'')
    open(target, 'wb').write(png)
    print(f'{target}: {width} x {height}, {len(colors)} colours in {len(palette)}, {len(png)} bytes')


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
