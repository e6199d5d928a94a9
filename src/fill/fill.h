#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "core/model.h"
#include "core/policy.h"
#include "core/timing.h"

namespace lihir {

// RULE FILE

struct DensityRule {
  std::string name;
  std::string layer;
  double minPct = 0, maxPct = 100;
  bool global = false;
  double windowUm = 0, stepUm = 0;
  std::string section;
};

struct FillRule {
  std::string layer;
  double width = 0, height = 0;  // grid shape, um
  double spaceToFill = 0, spaceToNonFill = 0;
  int gdsLayer = 0, gdsDatatype = 0;
  double minWidth = 0, maxWidth = 0;  // from the fillwidth record
};

struct RuleSet {
  std::vector<DensityRule> density;
  std::map<std::string, FillRule> fill;
  const FillRule* fillRule(const std::string& layer) const;
};

RuleSet readRules(const std::string& path);

// MASTER DENSITY TABLE

struct MasterDensity {
  std::map<std::string, double> area;  // um2 by layer
  double width = 0, height = 0;
};

struct MasterTable {
  std::map<std::string, MasterDensity> masters;
  const MasterDensity* find(const std::string& master) const;
  double area(const std::string& master, const std::string& layer) const;
};

MasterTable readMasters(const std::string& path);

// DENSITY LAYERS AND WINDOWS

// Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2
const std::vector<std::string>& densityLayers();
int densityLayerIndex(const std::string& name);  // -1 when not a density layer

// Windows of one size and step over the die, placed as the kit's density deck places them: a regular grid from
// the lower left corner, then backup rows and columns that end on the top and right edges, all clipped to the die
std::vector<Rect> densityWindows(const Rect& die, Coord size, Coord step);

// Area of the union of rectangles inside a clip rectangle, in database units squared
double unionArea(const std::vector<Rect>& rects, const Rect& clip);

struct DensityWindow {
  int rule = -1;        // index into RuleSet::density
  int layer = -1;       // density layer index
  Rect rect;            // clipped to the die
  double areaUm2 = 0;
  double baseBefore = 0, baseAfter = 0, fill = 0;  // um2
  double minPct = 0, maxPct = 100;

  double densityPct(bool after) const {
    return 100.0 * ((after ? baseAfter + fill : baseBefore) / areaUm2);
  }
  std::string status(bool after) const;
};

// KEEPOUTS

struct Keepout {
  std::string net;
  double distanceUm = 0;
  std::string reason;  // budget, setup_margin, hold_margin, dont_touch, forbidden, widened
};

struct KeepoutState {
  std::map<std::string, Keepout> nets;
  std::set<std::string> widen;  // nets the driver asks to widen
};

KeepoutState readKeepouts(const std::string& path);
// Net names, one a line, with the same effect as widen records of the state file
void readWidenList(const std::string& path, KeepoutState& state);
void writeKeepouts(const KeepoutState& state, const std::string& path);

// A region keeps all fill out. A fill shape taken back from a change list only keeps that exact shape out, so that
// the planner can replace it at another legal position in the same window
struct ForbidList {
  std::vector<std::pair<std::string, Rect>> shapes;   // regions: layer, rectangle in database units
  std::vector<std::pair<std::string, Rect>> removed;  // fill shapes taken back
  std::set<std::string> nets;
};

ForbidList readForbid(const std::string& path, Coord dbuPerMicron);

// PLANNER

// Fill is kept this far from dont-touch and forbidden nets, on their own layer and the layers next to it; the
// derivation is in the density notes
constexpr double kCouplingDistanceUm = 2.0;

struct FillInputs {
  const Technology* tech = nullptr;
  const Design* design = nullptr;
  const RuleSet* rules = nullptr;
  const MasterTable* masters = nullptr;
  const Policy* policy = nullptr;
  const TimingExport* timing = nullptr;  // may be null
  const PathList* paths = nullptr;       // may be null, and then no fill delay is budgeted
  KeepoutState* keepouts = nullptr;
  const ForbidList* forbid = nullptr;
  const std::map<std::string, double>* spent = nullptr;  // ps that earlier planners drew on each net's share
  int threads = 1;  // for making candidates and rasters
};

struct DecapSwap {
  std::vector<int> fillers;  // component indices
  std::string decapCell;
  std::string instance;
  Point origin;
  Orient orient = Orient::N;
  Rect box;
};

struct PlannedShape {
  int layer = -1;  // density layer index
  Rect rect;
};

struct UnfixedWindow {
  int window = -1;
  double freeUm2 = 0;
  double budgetUm2 = 0, clockBudgetUm2 = 0;  // room that fill delay budgets refused, beside data and clock nets
};

struct FillPlan {
  std::vector<DensityWindow> windows;
  std::vector<PlannedShape> shapes;
  std::vector<DecapSwap> decaps;
  std::vector<size_t> droppedFills;  // indices into Design::fills
  std::vector<UnfixedWindow> unfixed;
  std::map<std::string, int> decapRejections;  // reason to count
  std::map<std::string, double> charges;  // net to the ps of fill delay charged to its share
  std::vector<std::string> log;
};

FillPlan planFill(const FillInputs& inputs);

}  // namespace lihir
