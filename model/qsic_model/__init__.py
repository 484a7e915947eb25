"""Reference model of Quitman-SIC."""

from . import axi, block, control, stimulus
