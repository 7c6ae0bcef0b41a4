# Drawing for the layout pictures: indexed canvas, bitmap font, legend, PNG

import math
import re
import struct
import zlib

import numpy

# 5x8 font, one glyph a line: the character, then eight rows of five bits
# (most significant bit on the left). The bottom row holds descenders.
GLYPHS = """
! 04 04 04 04 04 00 04 00
" 0a 0a 0a 00 00 00 00 00
# 0a 0a 1f 0a 1f 0a 0a 00
$ 04 0f 14 0e 05 1e 04 00
% 18 19 02 04 08 13 03 00
& 0c 12 14 08 15 12 0d 00
' 04 04 08 00 00 00 00 00
( 02 04 08 08 08 04 02 00
) 08 04 02 02 02 04 08 00
* 00 04 15 0e 15 04 00 00
+ 00 04 04 1f 04 04 00 00
, 00 00 00 00 00 0c 04 08
- 00 00 00 1f 00 00 00 00
. 00 00 00 00 00 0c 0c 00
/ 00 01 02 04 08 10 00 00
0 0e 11 13 15 19 11 0e 00
1 04 0c 04 04 04 04 0e 00
2 0e 11 01 02 04 08 1f 00
3 1f 02 04 02 01 11 0e 00
4 02 06 0a 12 1f 02 02 00
5 1f 10 1e 01 01 11 0e 00
6 06 08 10 1e 11 11 0e 00
7 1f 01 02 04 08 08 08 00
8 0e 11 11 0e 11 11 0e 00
9 0e 11 11 0f 01 02 0c 00
: 00 0c 0c 00 0c 0c 00 00
; 00 0c 0c 00 0c 04 08 00
< 02 04 08 10 08 04 02 00
= 00 00 1f 00 1f 00 00 00
> 08 04 02 01 02 04 08 00
? 0e 11 01 02 04 00 04 00
@ 0e 11 01 0d 15 15 0e 00
A 0e 11 11 11 1f 11 11 00
B 1e 11 11 1e 11 11 1e 00
C 0e 11 10 10 10 11 0e 00
D 1c 12 11 11 11 12 1c 00
E 1f 10 10 1e 10 10 1f 00
F 1f 10 10 1e 10 10 10 00
G 0e 11 10 17 11 11 0f 00
H 11 11 11 1f 11 11 11 00
I 0e 04 04 04 04 04 0e 00
J 07 02 02 02 02 12 0c 00
K 11 12 14 18 14 12 11 00
L 10 10 10 10 10 10 1f 00
M 11 1b 15 15 11 11 11 00
N 11 11 19 15 13 11 11 00
O 0e 11 11 11 11 11 0e 00
P 1e 11 11 1e 10 10 10 00
Q 0e 11 11 11 15 12 0d 00
R 1e 11 11 1e 14 12 11 00
S 0f 10 10 0e 01 01 1e 00
T 1f 04 04 04 04 04 04 00
U 11 11 11 11 11 11 0e 00
V 11 11 11 11 11 0a 04 00
W 11 11 11 15 15 15 0a 00
X 11 11 0a 04 0a 11 11 00
Y 11 11 11 0a 04 04 04 00
Z 1f 01 02 04 08 10 1f 00
[ 0e 08 08 08 08 08 0e 00
\\ 00 10 08 04 02 01 00 00
] 0e 02 02 02 02 02 0e 00
^ 04 0a 11 00 00 00 00 00
_ 00 00 00 00 00 00 1f 00
` 08 04 02 00 00 00 00 00
a 00 00 0e 01 0f 11 0f 00
b 10 10 16 19 11 11 1e 00
c 00 00 0e 10 10 11 0e 00
d 01 01 0d 13 11 11 0f 00
e 00 00 0e 11 1f 10 0e 00
f 06 09 08 1c 08 08 08 00
g 00 00 0f 11 11 0f 01 0e
h 10 10 16 19 11 11 11 00
i 04 00 0c 04 04 04 0e 00
j 02 00 06 02 02 02 12 0c
k 10 10 12 14 18 14 12 00
l 0c 04 04 04 04 04 0e 00
m 00 00 1a 15 15 11 11 00
n 00 00 16 19 11 11 11 00
o 00 00 0e 11 11 11 0e 00
p 00 00 1e 11 11 1e 10 10
q 00 00 0f 11 11 0f 01 01
r 00 00 16 19 10 10 10 00
s 00 00 0e 10 0e 01 1e 00
t 08 08 1c 08 08 09 06 00
u 00 00 11 11 11 13 0d 00
v 00 00 11 11 11 0a 04 00
w 00 00 11 11 15 15 0a 00
x 00 00 11 0a 04 0a 11 00
y 00 00 11 11 11 0f 01 0e
z 00 00 1f 02 04 08 1f 00
{ 02 04 04 08 04 04 02 00
| 04 04 04 04 04 04 04 00
} 08 04 04 02 04 04 08 00
~ 00 00 08 15 02 00 00 00
"""

FONT = {" ": numpy.zeros((8, 5), bool)}
for line in GLYPHS.strip().splitlines():
    character, *rows = line.split()
    FONT[character] = numpy.array([[int(row, 16) >> (4 - bit) & 1 for bit in range(5)] for row in rows], bool)

BACKGROUND = (20, 20, 20)
INK = (235, 235, 235)
MUTED = (150, 150, 150)


class Canvas:
    def __init__(self, width, height, background=BACKGROUND):
        self.width = width
        self.height = height
        self.palette = [background]
        self.pixels = numpy.zeros((height, width), numpy.uint8)

    def index(self, colour):
        colour = tuple(int(value) for value in colour)
        if colour not in self.palette:
            if len(self.palette) == 256:
                raise RuntimeError("picture needs more than 256 colours")
            self.palette.append(colour)
        return self.palette.index(colour)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = sorted((int(x0), int(x1)))
        y0, y1 = sorted((int(y0), int(y1)))
        self.pixels[max(0, y0):max(0, min(self.height, max(y1, y0 + 1))),
                    max(0, x0):max(0, min(self.width, max(x1, x0 + 1)))] = self.index(colour)

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def line(self, x0, y0, x1, y1, colour, thickness=1):
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        xs = numpy.rint(numpy.linspace(x0, x1, steps)).astype(int)
        ys = numpy.rint(numpy.linspace(y0, y1, steps)).astype(int)
        low = -(thickness // 2)
        for dx in range(low, low + thickness):
            for dy in range(low, low + thickness):
                x = xs + dx
                y = ys + dy
                keep = (x >= 0) & (x < self.width) & (y >= 0) & (y < self.height)
                self.pixels[y[keep], x[keep]] = self.index(colour)

    def stamp(self, x, y, mask, colour):
        top, left = int(y), int(x)
        if top < 0 or left < 0:
            mask = mask[max(0, -top):, max(0, -left):]
            top, left = max(0, top), max(0, left)
        window = self.pixels[top:top + mask.shape[0], left:left + mask.shape[1]]
        window[mask[:window.shape[0], :window.shape[1]]] = self.index(colour)

    def text(self, x, y, string, colour, scale=2):
        self.stamp(x, y, text_mask(string, scale), colour)
        return x + text_width(string, scale)

    def save(self, path, notes=None):
        """Indexed PNG, with notes (such as Software and Source) as text chunks"""
        rows = numpy.zeros((self.height, self.width + 1), numpy.uint8)
        rows[:, 1:] = self.pixels
        palette = b"".join(bytes(colour) for colour in self.palette)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            handle.write(chunk(b"PLTE", palette))
            for keyword, text in (notes or {}).items():
                handle.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\0" + text.encode("latin-1")))
            handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(string, scale=2):
    return 6 * scale * len(string)


def text_mask(string, scale=2):
    """The string's pixels, one glyph and a blank column per character"""
    mask = numpy.zeros((8, 6 * len(string)), bool)
    for number, character in enumerate(string):
        mask[:, 6 * number:6 * number + 5] = FONT.get(character, FONT["?"])
    return numpy.kron(mask, numpy.ones((scale, scale), bool))


def short_names(names):
    """Names without the hierarchy levels they all share in front and at the
    end (u_sram0 for u_weight_store/u_sram0/u_ram), and the pattern they share"""
    split = [re.split(r"(?<!\\)/", name) for name in names]
    if len(split) < 2:
        return {name: name for name in names}, "".join(names)
    front = 0
    while all(len(parts) > front + 1 and parts[front] == split[0][front] for parts in split):
        front += 1
    back = 0
    while all(len(parts) > front + back + 1 and parts[-1 - back] == split[0][-1 - back] for parts in split):
        back += 1
    shorts = {name: "/".join(parts[front:len(parts) - back]) for name, parts in zip(names, split)}
    pattern = "/".join(split[0][:front] + ["*"] + split[0][len(split[0]) - back:])
    return shorts, pattern


MARGIN = 20


def font_scale(width):
    """Text size for a picture of this width, two font pixels a dot up to 2400"""
    return max(2, width // 800)


class Legend:
    """Rows of a swatch and a label, in as many columns as the picture's width holds"""

    def __init__(self, entries, width):
        self.entries = entries
        self.scale = font_scale(width)
        self.row_height = 12 * self.scale
        swatch = 8 * self.scale
        self.column_width = max([swatch + 2 * self.scale + text_width(label, self.scale) for _, label, _ in entries]
                                + [1]) + 12 * self.scale
        self.columns = max(1, min(len(entries), (width - 2 * MARGIN) // self.column_width))
        self.rows = math.ceil(len(entries) / self.columns)
        self.height = self.rows * self.row_height

    def draw(self, canvas, left, top):
        scale = self.scale
        swatch = 8 * scale
        for number, (colour, label, style) in enumerate(self.entries):
            column, row = divmod(number, self.rows)
            x = left + column * self.column_width
            y = top + row * self.row_height
            if style == "frame":
                canvas.frame(x, y, x + swatch, y + swatch, colour, scale)
            elif style == "line":
                canvas.fill(x, y + swatch // 2 - scale // 2, x + swatch, y + swatch // 2 + (scale + 1) // 2, colour)
            elif style == "dot":
                canvas.fill(x + swatch // 4, y + swatch // 4, x + 3 * swatch // 4, y + 3 * swatch // 4, colour)
            else:
                canvas.fill(x, y, x + swatch, y + swatch, colour)
            canvas.text(x + swatch + 2 * scale, y, label, INK, scale)


class Picture:
    """A die drawn to a given width, with a title above it and room below"""

    def __init__(self, block, width, title, below):
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.margin = MARGIN
        self.font = font_scale(width)
        self.scale = (width - 2 * self.margin) / (self.die.xMax() - self.die.xMin())
        self.layout_top = self.margin + 12 * self.font
        self.layout_height = int((self.die.yMax() - self.die.yMin()) * self.scale) + 1
        self.below = self.layout_top + self.layout_height + self.margin + 4 * self.font
        self.canvas = Canvas(width, self.below + below + self.margin)
        self.canvas.text(self.margin, self.margin - 2 * self.font, title, INK, self.font)

    def x(self, value):
        return self.margin + (value - self.die.xMin()) * self.scale

    def y(self, value):
        return self.layout_top + (self.die.yMax() - value) * self.scale

    def fill_box(self, box, colour, smallest=1):
        """A box's area, at least smallest pixels wide and high"""
        x0, x1 = self.x(box.xMin()), self.x(box.xMax())
        y0, y1 = self.y(box.yMax()), self.y(box.yMin())
        self.canvas.fill(x0, y0, max(x1, x0 + smallest), max(y1, y0 + smallest), colour)

    def frame_box(self, box, colour, thickness=2):
        self.canvas.frame(self.x(box.xMin()), self.y(box.yMax()), self.x(box.xMax()) + 1,
                          self.y(box.yMin()) + 1, colour, thickness)

    def label_box(self, box, lines, colour=INK, largest=None):
        """Lines centred in a box, across it or up it, broken at slashes, smaller or
        fewer if they do not fit"""
        across = self.x(box.xMax()) - self.x(box.xMin()) - 4
        up = self.y(box.yMin()) - self.y(box.yMax()) - 4
        broken = [part for line in lines for part in re.split(r"(?<=/)", line) if part]
        fits = None
        for size in range(largest or self.font, 0, -1):
            for candidate in (lines, broken):
                for vertical in (False, True):
                    length, depth = (up, across) if vertical else (across, up)
                    if fits is None and max(text_width(line, size) for line in candidate) <= length \
                            and len(candidate) * 10 * size <= depth:
                        fits = size, candidate, vertical
        if fits is None:
            fits = 1, [line for line in lines if text_width(line, 1) <= across][:max(0, int(up // 10))], False
        scale, lines, vertical = fits
        if not lines:
            return

        # Lines stacked and centred, then turned to read upwards if need be
        masks = [text_mask(line, scale) for line in lines]
        block = numpy.zeros((10 * scale * len(masks), max(mask.shape[1] for mask in masks)), bool)
        for number, mask in enumerate(masks):
            left = (block.shape[1] - mask.shape[1]) // 2
            block[10 * scale * number:10 * scale * number + mask.shape[0], left:left + mask.shape[1]] = mask
        if vertical:
            block = numpy.rot90(block)
        centre_x = (self.x(box.xMin()) + self.x(box.xMax())) / 2
        centre_y = (self.y(box.yMax()) + self.y(box.yMin())) / 2
        self.canvas.stamp(centre_x - block.shape[1] / 2, centre_y - block.shape[0] / 2, block, colour)

    def scale_bar(self):
        """A bar of a round length in microns below the die's lower left corner"""
        microns = (self.canvas.width - 2 * self.margin) / self.scale / self.dbu / 8
        step = 10 ** math.floor(math.log10(microns))
        length = max(value for value in (step, 2 * step, 5 * step) if value <= microns)
        x0 = self.margin
        x1 = x0 + length * self.dbu * self.scale
        y = self.layout_top + self.layout_height + 4 * self.font
        self.canvas.fill(x0, y, x1, y + self.font + 1, INK)
        self.canvas.text(x1 + 4 * self.font, y - 3 * self.font, "%g um" % length, INK, self.font)

    def outline_die(self):
        self.frame_box(self.die, MUTED, 1)
