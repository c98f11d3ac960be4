import os
import subprocess
import tempfile

# A stand-in may come first on the PATH, so ImageMagick is called by its full path and must name itself.
MAGICK_PATHS = ["/usr/bin/magick", "/usr/bin/convert"]
FONT = "DejaVu-Sans"
BOLD_FONT = "DejaVu-Sans-Bold"


def magick():
    for path in MAGICK_PATHS:
        if not os.path.isfile(path):
            continue
        probe = subprocess.run([path, "-version"], capture_output=True, text=True)
        if "ImageMagick" in probe.stdout:
            return path
    return None


# rough width of a line of DejaVu Sans, for placing labels
def text_width(words, size=12):
    return 0.62 * size * len(words)


def quoted(words):
    return "'" + str(words).replace("\\", "\\\\").replace("'", "\\'") + "'"


def hex_colour(rgb):
    return "#%02x%02x%02x" % tuple(rgb)


# raster blocks and vector marks, drawn in order by ImageMagick from one MVG file
class Picture:
    def __init__(self, width, height, background):
        self.width = int(width)
        self.height = int(height)
        self.rasters = []
        self.commands = [f"viewbox 0 0 {self.width} {self.height}", f"fill {quoted(background)}",
                         f"rectangle 0,0 {self.width},{self.height}", f"font {quoted(FONT)}"]

    # rows of (r, g, b) tuples, top row first, placed one pixel to one pixel
    def raster(self, left, top, rows):
        height = len(rows)
        width = len(rows[0])
        data = bytearray()
        for row in rows:
            for rgb in row:
                data.extend(rgb)
        self.commands.append(("image", len(self.rasters), left, top, width, height))
        self.rasters.append((width, height, bytes(data)))

    def box(self, x0, y0, x1, y1, fill="none", outline="none", width=1):
        self.commands += ["push graphic-context", f"fill {quoted(fill)}", f"stroke {quoted(outline)}",
                          f"stroke-width {width}", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "pop graphic-context"]

    def line(self, x0, y0, x1, y1, colour, width=1):
        self.commands += ["push graphic-context", "fill none", f"stroke {quoted(colour)}", f"stroke-width {width}",
                          f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "pop graphic-context"]

    def circle(self, x, y, radius, colour, width=1):
        self.commands += ["push graphic-context", "fill none", f"stroke {quoted(colour)}", f"stroke-width {width}",
                          f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}", "pop graphic-context"]

    def text(self, x, y, words, size=12, colour="black", anchor="start", bold=False, under=None):
        self.commands += ["push graphic-context", "stroke none", f"fill {quoted(colour)}", f"font-size {size}",
                          f"text-anchor {anchor}", f"font {quoted(BOLD_FONT if bold else FONT)}"]
        if under:
            self.commands.append(f"text-undercolor {quoted(under)}")
        self.commands += [f"text {x:.1f},{y:.1f} {quoted(words)}", "pop graphic-context"]

    # Returns the tool's name, or None where there is no ImageMagick on the machine.
    def save(self, path):
        tool = magick()
        if tool is None:
            return None
        with tempfile.TemporaryDirectory() as folder:
            lines = []
            for command in self.commands:
                if isinstance(command, tuple):
                    _, index, left, top, width, height = command
                    raster = os.path.join(folder, f"raster{index}.ppm")
                    lines.append(f"image over {left},{top} {width},{height} {quoted(raster)}")
                else:
                    lines.append(command)
            for index, (width, height, data) in enumerate(self.rasters):
                with open(os.path.join(folder, f"raster{index}.ppm"), "wb") as stream:
                    stream.write(f"P6\n{width} {height}\n255\n".encode() + data)
            drawing = os.path.join(folder, "picture.mvg")
            with open(drawing, "w") as stream:
                stream.write("\n".join(lines) + "\n")
            subprocess.run([tool, f"mvg:{drawing}", "-alpha", "off", "-depth", "8", f"png:{path}"], check=True)
        return "ImageMagick"


# vertical colour bar, low values at the bottom, with a swatch above it for values over full scale
def colour_bar(picture, left, top, height, colour_of, ticks, title, over_colour=None, over_label=None, width=18):
    if over_colour is not None:
        picture.box(left, top, left + width, top + 14, fill=hex_colour(over_colour), outline="#606060")
        picture.text(left + width + 6, top + 11, over_label, size=11)
        top += 22
    rows = [[colour_of(1.0 - row / (height - 1))] * width for row in range(height)]
    picture.raster(left, top, rows)
    picture.box(left, top, left + width, top + height, outline="#606060")
    for share, label in ticks:
        y = top + (1.0 - share) * (height - 1)
        picture.line(left + width, y, left + width + 4, y, "#404040")
        picture.text(left + width + 7, y + 4, label, size=11)
    for index, words in enumerate(title):
        picture.text(left, top + height + 18 + 15 * index, words, size=12, bold=index == 0)


# colour swatches with names, one a line
def legend(picture, left, top, entries, size=12, step=20):
    for index, (rgb, words) in enumerate(entries):
        y = top + index * step
        picture.box(left, y, left + 14, y + 14, fill=hex_colour(rgb), outline="#505050")
        picture.text(left + 22, y + 12, words, size=size)
    return top + len(entries) * step
