#pragma once

#include <algorithm>
#include <cstdint>
#include <map>
#include <optional>
#include <stdexcept>
#include <string>
#include <vector>

namespace lihir {

// GEOMETRY

using Coord = int64_t;  // DEF database units

struct Point {
  Coord x = 0;
  Coord y = 0;
  bool operator==(const Point& other) const { return x == other.x && y == other.y; }
};

struct Rect {
  Coord xlo = 0, ylo = 0, xhi = 0, yhi = 0;

  Coord width() const { return xhi - xlo; }
  Coord height() const { return yhi - ylo; }
  double area() const { return double(width()) * double(height()); }
  bool empty() const { return xhi <= xlo || yhi <= ylo; }
  bool overlaps(const Rect& o) const { return xlo < o.xhi && o.xlo < xhi && ylo < o.yhi && o.ylo < yhi; }
  bool touches(const Rect& o) const { return xlo <= o.xhi && o.xlo <= xhi && ylo <= o.yhi && o.ylo <= yhi; }
  bool contains(const Rect& o) const { return xlo <= o.xlo && o.xhi <= xhi && ylo <= o.ylo && o.yhi <= yhi; }
  Rect bloated(Coord d) const { return {xlo - d, ylo - d, xhi + d, yhi + d}; }
  Rect intersection(const Rect& o) const;
  Rect shifted(Coord dx, Coord dy) const { return {xlo + dx, ylo + dy, xhi + dx, yhi + dy}; }
  bool operator==(const Rect& o) const { return xlo == o.xlo && ylo == o.ylo && xhi == o.xhi && yhi == o.yhi; }
};

// Edge-to-edge distance, 0 when touching or overlapping
Coord distance(const Rect& a, const Rect& b);

// Length over which two rectangles face each other (parallel run length)
Coord parallelRun(const Rect& a, const Rect& b);

enum class Orient { N, S, E, W, FN, FS, FE, FW };
Orient parseOrient(const std::string& text);
std::string orientName(Orient orient);

// Master-local rectangle to design coordinates, DEF placement semantics
Rect transform(const Rect& local, Coord masterWidth, Coord masterHeight, Point origin, Orient orient);

// Thrown on bad or unsupported input; the message names file, line and cause
struct InputError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// TECHNOLOGY

enum class LayerType { Routing, Cut, Masterslice, Other };

struct PwlPoint {
  double diffArea = 0;  // um2
  double ratio = 0;
};

struct AntennaRule {
  double areaRatio = 0;         // ANTENNAAREARATIO, 0 when absent
  double cumAreaRatio = 0;      // ANTENNACUMAREARATIO
  std::vector<PwlPoint> diffAreaRatio;     // ANTENNADIFFAREARATIO PWL (single value as one point)
  std::vector<PwlPoint> cumDiffAreaRatio;  // ANTENNACUMDIFFAREARATIO PWL
  bool present() const { return areaRatio > 0 || cumAreaRatio > 0 || !diffAreaRatio.empty() || !cumDiffAreaRatio.empty(); }
};

struct SpacingTable {
  std::vector<Coord> parallelRunLengths;
  std::vector<Coord> widths;
  std::vector<std::vector<Coord>> spacing;  // [width row][run column]
  Coord lookup(Coord width, Coord parallelRunLength) const;
};

struct AdjacentCutsRule {
  int cuts = 0;        // ADJACENTCUTS n
  Coord within = 0;    // WITHIN d (centre or edge as the LEF states; SG13G2 edge-to-edge)
  Coord spacing = 0;   // SPACING s required when a cut has n or more neighbours within d
};

struct Enclosure {
  Coord overhang1 = 0;  // the two values of ENCLOSURE, either direction may take either value
  Coord overhang2 = 0;
};

struct Layer {
  std::string name;
  LayerType type = LayerType::Other;
  int index = 0;         // order in the LEF
  int routingLevel = 0;  // 1 for Metal1 ... 7 for TopMetal2, 0 for non-routing
  int cutLevel = 0;      // 1 for Via1 ... 6 for TopVia2, 0 for non-cut
  char direction = 'H';
  Coord pitch = 0, offset = 0, width = 0, minSpacing = 0;
  double minArea = 0;    // um2
  double thickness = 0;  // um
  SpacingTable spacingTable;
  double minDensity = 0, maxDensity = 100;  // percent, from the LEF
  Coord densityWindow = 0, densityStep = 0;
  Coord cutSpacing = 0;
  std::optional<AdjacentCutsRule> adjacentCuts;
  Enclosure enclosureBelow, enclosureAbove;
  AntennaRule antenna;
  double resistancePerSquare = 0;   // ohm
  double capacitancePerSquareDist = 0;  // pF/um2
  double edgeCapacitance = 0;       // pF/um
};

struct ViaShape {
  int layer = -1;  // index into Technology::layers
  Rect rect;       // relative to the via origin
};

struct ViaDef {
  std::string name;
  bool isDefault = false;
  std::vector<ViaShape> shapes;
  int bottomLayer = -1, cutLayer = -1, topLayer = -1;
  int cutCount() const;
  Rect bounds(int layer) const;  // union of this via's shapes on one layer
};

struct PinShape {
  int layer = -1;
  Rect rect;  // master-local
  // An obstruction's own rule from its LEF LAYER statement: SPACING, or DESIGNRULEWIDTH; -1 when not given
  Coord spacing = -1;
  Coord ruleWidth = -1;
};

enum class PinUse { Signal, Clock, Power, Ground, Analog, Other };

struct MacroPin {
  std::string name;
  std::string direction;  // INPUT, OUTPUT, INOUT
  PinUse use = PinUse::Signal;
  std::vector<PinShape> shapes;
  double antennaGateArea = 0;  // um2, largest ANTENNAGATEAREA given
  double antennaDiffArea = 0;  // um2, largest ANTENNADIFFAREA given
};

struct Macro {
  std::string name;
  std::string macroClass;  // "CORE", "CORE ANTENNACELL", "CORE SPACER", "BLOCK", ...
  Coord width = 0, height = 0;
  std::string site;
  std::vector<MacroPin> pins;
  std::vector<PinShape> obstructions;
  int pinIndex(const std::string& pinName) const;  // -1 when absent
  bool isFiller() const;  // CLASS CORE SPACER, which in SG13G2 also covers the decaps (see Policy)
  bool isBlock() const;   // CLASS BLOCK (SRAM)
};

struct Site {
  std::string name;
  Coord width = 0, height = 0;
};

struct Technology {
  Coord dbuPerMicron = 1000;
  std::vector<Layer> layers;
  std::vector<ViaDef> vias;
  std::vector<Macro> macros;
  std::vector<Site> sites;
  std::map<std::string, int> layerByName, viaByName, macroByName;
  // LEF's USEMINSPACING OBS: spacing to an obstruction as if it were of minimum width. LEF gives ON when the
  // statement is absent, as OpenDB reads it.
  bool useMinSpacingObs = true;

  int layer(const std::string& name) const;  // throws InputError when unknown
  int routingLayer(int level) const;         // Metal level 1.. to layer index, -1 when absent
  int cutLayerBetween(int lowerRouting) const;
  int via(const std::string& name) const;
  int macro(const std::string& name) const;
  double toMicrons(Coord value) const { return double(value) / double(dbuPerMicron); }
  Coord toDbu(double microns) const;
};

// Reads one or more LEF files into the technology, in the order given (technology LEF first)
void readLef(const std::string& path, Technology& tech);

// DESIGN

enum class PlacementStatus { Unplaced, Placed, Fixed, Cover };

struct Component {
  std::string name;
  int macro = -1;
  Point origin;
  Orient orient = Orient::N;
  PlacementStatus status = PlacementStatus::Placed;
  size_t statement = 0;  // index into Design::statements
  Rect bounds(const Technology& tech) const;
};

struct NetPin {
  int component = -1;   // -1 for a block pin (IO pin)
  std::string pin;      // master pin name, or the IO pin name
};

struct Segment {
  int layer = -1;
  Point from, to;     // centre line, from == to for a patch
  Coord width = 0;
  Coord extension = 0;  // end extension (half width unless the DEF says otherwise)
  std::optional<Coord> toExtension;  // extension at 'to' when it differs from the one at 'from'
  std::optional<Rect> patch;  // RECT shape ( dx1 dy1 dx2 dy2 ) relative to 'from'
  std::string shape;  // DEF SHAPE keyword if any
  Rect rect() const;  // the drawn rectangle
};

struct ViaInstance {
  int via = -1;
  Point at;
  Orient orient = Orient::N;
};

enum class NetUse { Signal, Clock, Power, Ground, Analog, Reset, Scan, Tieoff, Other };

struct Net {
  std::string name;
  NetUse use = NetUse::Signal;
  bool special = false;  // from SPECIALNETS
  std::vector<NetPin> pins;
  std::vector<Segment> segments;
  std::vector<ViaInstance> vias;
  size_t statement = 0;
  bool isSupply() const { return use == NetUse::Power || use == NetUse::Ground; }
};

struct IoPin {
  std::string name;
  std::string net;
  std::string direction;
  std::vector<PinShape> shapes;  // in design coordinates
};

struct Row {
  std::string name;
  std::string site;
  Point origin;
  Orient orient = Orient::N;
  int countX = 1, countY = 1;
  Coord stepX = 0, stepY = 0;
};

struct FillShape {
  int layer = -1;
  Rect rect;
};

struct Blockage {
  int layer = -1;  // -1 for a placement blockage
  Rect rect;
};

// One top-level DEF statement or section line, kept verbatim so that the writer passes through what is not edited
struct Statement {
  std::string section;  // "", "COMPONENTS", "NETS", "SPECIALNETS", "PINS", "FILLS", ...
  std::string text;     // verbatim, including its terminating ';' and line breaks
};

struct Design {
  std::string name;
  Coord dbuPerMicron = 1000;
  Rect dieArea;
  std::vector<Component> components;
  std::vector<Net> nets;         // regular nets then special nets
  std::vector<IoPin> ioPins;
  std::vector<Row> rows;
  std::vector<FillShape> fills;
  std::vector<Blockage> blockages;
  std::vector<Statement> statements;
  std::map<std::string, int> componentByName, netByName;

  int component(const std::string& name) const;  // -1 when absent
  int net(const std::string& name) const;        // -1 when absent (special nets by name too)
  // Every shape of a net in design coordinates: wires, vias, pins of its components, IO pins
  std::vector<FillShape> netShapes(const Technology& tech, int net) const;
};

// Vias that the DEF defines in its VIAS section are added to the technology (an identical redefinition is shared)
void readDef(const std::string& path, Technology& tech, Design& design);

// EDITS AND PATCHED DEF

struct NewComponent {
  std::string name;
  std::string macro;
  Point origin;
  Orient orient = Orient::N;
  std::vector<std::pair<std::string, std::string>> connections;  // master pin, net name
};

struct ViaSwap {
  std::string net;
  Point at;
  std::string oldVia, newVia;
};

struct Patch {
  std::vector<std::string> removedComponents;   // fillers replaced by diodes or decaps
  std::vector<NewComponent> addedComponents;
  std::vector<ViaSwap> viaSwaps;
  std::map<std::string, std::string> replacedNets;  // net name to a full replacement NETS statement
  std::vector<ViaDef> addedVias;                    // defined in VIAS for the replaced nets
  std::vector<FillShape> addedFills;
  bool dropExistingFills = false;
};

// Writes the design with the patch applied; statements that the patch does not touch are written verbatim
void writePatchedDef(const Design& design, const Technology& tech, const Patch& patch, const std::string& path);

// A net's statement or routing options with the given vias swapped, each found as the patch finds it
std::string swapVias(const Technology& tech, const std::string& text, const std::vector<ViaSwap>& swaps,
                     const std::string& net);

// Reads routing options of a regular net, as in a NETS statement, into a net of that name without pins
Net readNetRouting(const Technology& tech, const std::string& name, const std::string& routing);

// NEIGHBOUR QUERIES

struct BinGrid {
  Coord binSize = 10000;
  Rect extent;
  int columns = 0, rows = 0;
  std::vector<std::vector<std::vector<int>>> bins;  // [layer][bin] shape ids

  void init(const Rect& extent, int layerCount, Coord binSize);
  void insert(int layer, const Rect& rect, int id);
  template <typename Visit>
  void query(int layer, const Rect& area, Visit visit) const {
    if (layer < 0 || layer >= int(bins.size()) || columns == 0) return;
    int c0 = std::max(0, int((area.xlo - extent.xlo) / binSize));
    int c1 = std::min(columns - 1, int((area.xhi - extent.xlo) / binSize));
    int r0 = std::max(0, int((area.ylo - extent.ylo) / binSize));
    int r1 = std::min(rows - 1, int((area.yhi - extent.ylo) / binSize));
    for (int r = r0; r <= r1; ++r)
      for (int c = c0; c <= c1; ++c)
        for (int id : bins[layer][size_t(r) * columns + c]) visit(id);
  }
};

// Every shape of the design, flattened, with its owner
enum class ShapeKind { Wire, Via, Pin, IoPin, Special, Obstruction, Fill };

struct ShapeRef {
  int layer = -1;
  Rect rect;
  int net = -1;        // -1 for obstructions and fill
  ShapeKind kind = ShapeKind::Wire;
  int owner = -1;      // component for pins and obstructions, net otherwise
  Coord spacing = -1;  // an obstruction's own SPACING or DESIGNRULEWIDTH from its LEF, -1 when not given
  Coord ruleWidth = -1;
};

struct ShapeIndex {
  std::vector<ShapeRef> shapes;
  BinGrid grid;
  void build(const Technology& tech, const Design& design, Coord binSize = 10000);
};

}  // namespace lihir
